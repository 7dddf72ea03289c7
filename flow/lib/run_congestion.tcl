# ============================================================================
# run_congestion.tcl : trial global route of the clocked placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/clock.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routes are judged and thrown away, the database stays as placed
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
