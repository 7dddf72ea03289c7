# ============================================================================
# run_place.tcl : global placement and scan stitching of one level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/reports.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/floorplan.odb
read_checked_sdc $::env(SDC)
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares go in before the chains are stitched, so that their flops are
# on chains like the others
place_spares $spare_clusters clk

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

foreach {clock_port chains} $scan_domains {
    stitch_domain $clock_port $chains $scan_segments
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

write_db  $out_dir/place_global.odb
write_def $out_dir/place_global.def
write_verilog $out_dir/place_global.v

write_stage_reports place_global
check_macros
check_supplies global
check_constraints
