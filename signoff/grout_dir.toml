# ==========================================================================
# grout_dir.toml : sign-off configuration of the top level
# ==========================================================================
include = ["signoff/grout_dir.limits.toml", "signoff/grout_dir.common.toml", "signoff/grout_dir.sources.toml"]
design  = "designs/grout_dir.json"
patience = 3

[files]
synth = "build/synth/grout_dir/synth.v"
def   = "build/grout_dir/final.def"
gds   = "build/grout_dir/final.gds"

