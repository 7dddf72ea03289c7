# ============================================================================
# run_route_global.tcl : global route and repair of one level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/clock.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route fails on any overflow left after its congestion rounds, so
# detailed routing never starts from an overfull grid
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100 \
    -congestion_report_file $out_dir/reports/route_global.congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage_reports route_global_before_repair

# The timer holds scan_en constant and computes no slew on its tree, while
# sign-off judges that slew in every mode. The case analysis is lifted for
# the slew and load repair, which keeps a margin for the extracted wires.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# The kit's delay cells serve hold repair alone, because as buffers they are
# too weak for the long nets of the slew and setup repairs
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports BUFx2_ASAP7_75t_R
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Fillers go in before detailed routing, because cells added after it can
# break the spacing to wires that are already drawn
filler_placement $filler_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_db  $out_dir/route_global.odb
write_guides $out_dir/route_global.guide

write_stage_reports route_global
check_supplies
