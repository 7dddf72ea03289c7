# ==========================================================================
# grout_engine.common.toml : macros, power, ports and allowances
# ==========================================================================
# The top's testbench runs the engine where it stands, beside the banks'
# memories.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Power on the sustained packet phase of the workload, two packets a cycle
[power]
workload = "test=workload"
from_ns  = "packet_start_ns"
to_ns    = "packet_end_ns"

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
what   = "constant_output"
names  = [
    "pk0_data[63]", "pk0_data[47]", "pk0_data[46]", "pk0_data[45]", "pk0_data[39]", "pk0_data[38]",
    "pk0_data[37]", "pk0_data[36]", "pk0_data[35]", "pk0_data[34]", "pk0_data[33]", "pk0_data[32]",
    "pk0_data[31]", "pk0_data[30]", "pk0_data[29]", "pk0_data[28]", "pk0_data[27]", "pk0_data[26]",
    "pk0_data[25]", "pk0_data[24]", "pk0_data[23]", "pk0_data[22]", "pk0_data[21]", "pk0_data[20]",
    "pk0_data[19]", "pk0_data[18]", "pk0_data[17]", "pk0_data[16]", "pk0_data[15]", "pk0_data[14]",
    "pk0_data[13]", "pk0_data[12]", "pk1_data[63]", "pk1_data[47]", "pk1_data[46]", "pk1_data[45]",
    "pk1_data[39]", "pk1_data[38]", "pk1_data[37]", "pk1_data[36]", "pk1_data[35]", "pk1_data[34]",
    "pk1_data[33]", "pk1_data[32]", "pk1_data[31]", "pk1_data[30]", "pk1_data[29]", "pk1_data[28]",
    "pk1_data[27]", "pk1_data[26]", "pk1_data[25]", "pk1_data[24]", "pk1_data[23]", "pk1_data[22]",
    "pk1_data[21]", "pk1_data[20]", "pk1_data[19]", "pk1_data[18]", "pk1_data[17]", "pk1_data[16]",
    "pk1_data[15]", "pk1_data[14]", "pk1_data[13]", "pk1_data[12]", "cpl_data[63]", "cpl_data[62]",
    "cpl_data[47]", "cpl_data[46]", "cpl_data[45]", "cpl_data[31]", "cpl_data[30]", "cpl_data[29]",
    "cpl_data[28]", "cpl_data[27]", "cpl_data[26]", "cpl_data[25]", "cpl_data[24]", "cpl_data[23]",
    "cpl_data[22]", "cpl_data[21]", "cpl_data[20]", "cpl_data[19]", "cpl_data[18]", "cpl_data[17]",
    "cpl_data[16]", "cpl_data[15]", "cpl_data[14]", "cpl_data[13]", "cpl_data[12]", "cpl_data[11]",
    "cpl_data[10]", "cpl_data[9]", "cpl_data[8]", "cpl_data[7]", "cpl_data[6]", "cpl_data[5]",
    "cpl_data[4]", "cpl_data[3]", "cpl_data[2]", "cpl_data[1]", "cpl_data[0]",
]
reason = "packet bits that no field of the packet type uses, and the type bits of the streams, are constants of the packet format"

[[allow]]
what   = "unread_input"
names  = ["scan_mode", "b0_dirty_epoch", "b1_dirty_epoch", "b2_dirty_epoch", "b3_dirty_epoch"]
reason = "scan_mode selects nothing in the engine, which has no reset synchronizer; the engine walks one epoch at a time, so the epoch that a bank returns with each dirty word is not needed"
