# ==========================================================================
# grout_dir_1067.toml : sign-off of the top level at the 1066.7 MHz grade
# ==========================================================================
include = ["signoff/grout_dir_1067.limits.toml", "signoff/grout_dir.common.toml", "signoff/grout_dir.sources.toml"]
design  = "designs/grout_dir_1067.json"
patience = 3

[files]
synth = "build/synth/grout_dir/synth.v"
def   = "build/grout_dir/final.def"
gds   = "build/grout_dir/final.gds"

# The partitions count with their own runs at the same grade
[[macro]]
name   = "grout_bank"
lef    = "build/grout_bank/grout_bank.lef"
gds    = "build/grout_bank/final.gds"
lib    = { slow = "build/grout_bank/grout_bank.slow.lib", typical = "build/grout_bank/grout_bank.typical.lib", fast = "build/grout_bank/grout_bank.fast.lib" }
report = "build/signoff/grout_bank_1067/report.json"

[[macro]]
name   = "grout_engine"
lef    = "build/grout_engine/grout_engine.lef"
gds    = "build/grout_engine/final.gds"
lib    = { slow = "build/grout_engine/grout_engine.slow.lib", typical = "build/grout_engine/grout_engine.typical.lib", fast = "build/grout_engine/grout_engine.fast.lib" }
report = "build/signoff/grout_engine_1067/report.json"

[[mode]]
name = "func"
sdc  = ["constraints/grout_dir.func.sdc"]
vars = { CLK_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/grout_dir.shift.sdc"]
vars = { CLK_PERIOD = "937.5" }
