# GROUT-DIR bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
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
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5
