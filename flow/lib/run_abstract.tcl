# ============================================================================
# run_abstract.tcl : partition abstract for the top floorplan
# ============================================================================

source [file dirname [info script]]/setup.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/place_detail.odb
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
