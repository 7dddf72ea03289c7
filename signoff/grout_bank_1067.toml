# ==========================================================================
# grout_bank_1067.toml : sign-off of the bank partition at the 1066.7 MHz grade
# ==========================================================================
include = ["signoff/grout_bank_1067.limits.toml", "signoff/grout_bank.common.toml"]
design  = "designs/grout_bank_1067.json"

[files]
synth = "build/synth/grout_bank/synth.v"
def   = "build/grout_bank/final.def"
gds   = "build/grout_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/grout_bank.func.sdc"]
vars = { CLK_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/grout_bank.shift.sdc"]
vars = { CLK_PERIOD = "937.5" }
