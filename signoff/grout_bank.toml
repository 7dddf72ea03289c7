# ==========================================================================
# grout_bank.toml : sign-off of the bank partition at the 937.5 MHz grade
# ==========================================================================
include = ["signoff/grout_bank.limits.toml", "signoff/grout_bank.common.toml"]
design  = "designs/grout_bank.json"

[files]
synth = "build/synth/grout_bank/synth.v"
def   = "build/grout_bank/final.def"
gds   = "build/grout_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/grout_bank.func.sdc"]
vars = { CLK_PERIOD = "1066.6" }

[[mode]]
name = "shift"
sdc  = ["constraints/grout_bank.shift.sdc"]
vars = { CLK_PERIOD = "1066.6" }
