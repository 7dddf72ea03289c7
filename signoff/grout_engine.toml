# ==========================================================================
# grout_engine.toml : sign-off configuration of the release engine
# ==========================================================================
include = "signoff/grout_engine.limits.toml"
design  = "designs/grout_engine.json"

[files]
synth = "build/synth/grout_engine/synth.v"
def   = "build/grout_engine/final.def"
gds   = "build/grout_engine/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/grout_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grout_engine.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the layout flow after floorplan"

# Partition budgets derived from the top: each side of a boundary keeps 40%
# of the period, and the minimum of -40 ps is the hold budget that the
# partition repairs behind its own pins. Shift mode keeps the same budgets.
[[timing.port]]
name      = "*"
input_ns  = [-0.040, 0.640]
output_ns = [-0.040, 0.640]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
