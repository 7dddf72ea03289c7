# ==========================================================================
# grout_dir.toml : sign-off configuration of the top level
# ==========================================================================
include = "signoff/grout_dir.limits.toml"
design  = "designs/grout_dir.json"
patience = 3

[files]
synth = "build/synth/grout_dir/synth.v"
def   = "build/grout_dir/final.def"
gds   = "build/grout_dir/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "grout_bank"
lef  = "build/grout_bank/grout_bank.lef"
gds  = "build/grout_bank/final.gds"
lib  = { slow = "build/grout_bank/grout_bank.slow.lib", typical = "build/grout_bank/grout_bank.typical.lib", fast = "build/grout_bank/grout_bank.fast.lib" }

[[macro]]
name = "grout_engine"
lef  = "build/grout_engine/grout_engine.lef"
gds  = "build/grout_engine/final.gds"
lib  = { slow = "build/grout_engine/grout_engine.slow.lib", typical = "build/grout_engine/grout_engine.typical.lib", fast = "build/grout_engine/grout_engine.fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/grout_dir.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grout_dir.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the layout flow after floorplan"

[[allow]]
what   = "constant_output"
names  = [
    "e_pk0_data[47]", "e_pk0_data[46]", "e_pk0_data[45]", "e_pk0_data[31]", "e_pk0_data[30]", "e_pk0_data[29]",
    "e_pk0_data[28]", "e_pk0_data[27]", "e_pk0_data[26]", "e_pk0_data[25]", "e_pk0_data[24]", "e_pk0_data[23]",
    "e_pk0_data[22]", "e_pk0_data[21]", "e_pk0_data[20]", "e_pk0_data[19]", "e_pk0_data[18]", "e_pk0_data[17]",
    "e_pk0_data[16]", "e_pk0_data[15]", "e_pk0_data[14]", "e_pk0_data[13]", "e_pk0_data[12]", "e_pk1_data[47]",
    "e_pk1_data[46]", "e_pk1_data[45]", "e_pk1_data[31]", "e_pk1_data[30]", "e_pk1_data[29]", "e_pk1_data[28]",
    "e_pk1_data[27]", "e_pk1_data[26]", "e_pk1_data[25]", "e_pk1_data[24]", "e_pk1_data[23]", "e_pk1_data[22]",
    "e_pk1_data[21]", "e_pk1_data[20]", "e_pk1_data[19]", "e_pk1_data[18]", "e_pk1_data[17]", "e_pk1_data[16]",
    "e_pk1_data[15]", "e_pk1_data[14]", "e_pk1_data[13]", "e_pk1_data[12]",
]
reason = "packet bits 47:45 and 31:12 belong to no field of any packet type and are zero by the packet format"

# Scan ports sit on the north edge and take the west budget. Shift mode
# keeps the functional budgets of every interface.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "w_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
