# GROUT-DIR bank partition, clk grade 1066.7 MHz: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.56
macro_mw.fakeregfile_64x64 = 1.71
