# ==========================================================================
# grout_bank.common.toml : macros, power, ports and allowances
# ==========================================================================
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Power on the sustained phase of the bank workload, every port at its
# highest rate
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the layout flow after floorplan"

# Partition budgets derived from the top at the faster grade and kept in
# absolute time at both: each side of a boundary keeps 40% of 937.5 ps, and
# the minimum of -20 ps is the hold budget that the partition repairs behind
# its own pins. Shift mode keeps the same budgets.
[[timing.port]]
name      = "*"
input_ns  = [-0.020, 0.5625]
output_ns = [-0.020, 0.5625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode is a scan port of every level; the bank has no reset synchronizer or test mux that it would select"
