# ============================================================================
# run_abstract.tcl : partition abstract and one corner's timing view
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/final.odb
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

# The view carries the routed tree's insertion delay for the top to balance
# against. It is written without the input driving cells, which the writer
# would otherwise count into every arc.
set ::clock_tree_built 1
set ::grout_timing_view 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_models
read_extracted $out_dir/final.spef
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner $out_dir/$level.$corner.lib
