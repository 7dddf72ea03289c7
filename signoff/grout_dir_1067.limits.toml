# GROUT-DIR top level, clk grade 1066.7 MHz: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_store_per_kcycle"
min = 1000

[[goal]]
figure = "bench_packet_per_kcycle"
min = 2000

[[goal]]
figure = "bench_ack_per_kcycle"
min = 2000

[[goal]]
figure = "bench_register_per_kcycle"
min = 2000

[[goal]]
figure = "bench_store_latency_cycles"
max = 5

[[goal]]
figure = "bench_release_latency_cycles"
max = 18

# Outline at RTL freeze: 1.5 times taller than wide, banks at 54% starting
# utilization, channels at most 12 um (225.99 x 338.85 um)
[[goal]]
figure = "die_area_um2"
max = 76600

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
