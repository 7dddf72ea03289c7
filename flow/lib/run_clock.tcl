# ============================================================================
# run_clock.tcl : clock tree and timing repair of one level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/place_detail.odb
read_checked_sdc $::env(SDC)
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Port registers far from their clock gate get a copy of it beside them,
# legalized before the tree is built
source $flow_dir/lib/gate_copies.tcl
if {[copy_far_clock_gates 1] > 0} {
    detailed_placement
    estimate_parasitics -placement
}

source $flow_dir/$level/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Budgets behind the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival of the tree, so the SDC is read
# again now that the tree exists
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup

# Hold cells come from the kit's delay cells, which the xp ban would bar
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

write_db  $out_dir/clock.odb
write_def $out_dir/clock.def

report_clock_latency -digits 1 > $::env(LEVEL_DIR)/reports/clock.latency.rpt
report_clock_skew -digits 1 > $::env(LEVEL_DIR)/reports/clock.skew.rpt
write_stage_reports clock
check_macros
check_supplies
