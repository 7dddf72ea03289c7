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
