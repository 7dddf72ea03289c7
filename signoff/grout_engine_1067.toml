# ==========================================================================
# grout_engine_1067.toml : sign-off of the release engine at the 1066.7 MHz grade
# ==========================================================================
include = ["signoff/grout_engine_1067.limits.toml", "signoff/grout_engine.common.toml"]
design  = "designs/grout_engine_1067.json"

[files]
synth = "build/synth/grout_engine/synth.v"
def   = "build/grout_engine/final.def"
gds   = "build/grout_engine/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/grout_engine.func.sdc"]
vars = { CLK_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/grout_engine.shift.sdc"]
vars = { CLK_PERIOD = "937.5" }
