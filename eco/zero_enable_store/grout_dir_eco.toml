# ==========================================================================
# grout_dir_eco.toml : sign-off configuration of the top of release 1.2
# ==========================================================================
include = ["signoff/grout_dir.limits.toml", "signoff/grout_dir.common.toml", "signoff/grout_dir.sources.toml"]
design  = "designs/grout_dir_eco.json"
patience = 3

# The netlist that the change is proved against is the patched RTL's own
# synthesis
[files]
synth = "build/eco/synth/grout_dir/synth.v"
def   = "build/eco/grout_dir/final.def"
gds   = "build/eco/grout_dir/final.gds"

[frozen]
start  = "build/grout_dir/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.2 rewires spare cells of the routed top of release 1.1 in metal only"

# ---------------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
