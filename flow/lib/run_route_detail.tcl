# ============================================================================
# run_route_detail.tcl : detailed route and antenna check of one level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/route_global.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_models

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set layer_range [split $signal_layers -]
detailed_route \
    -bottom_routing_layer [lindex $layer_range 0] \
    -top_routing_layer [lindex $layer_range 1] \
    -output_drc $out_dir/reports/route_detail.drc.rpt \
    -save_guide_updates \
    -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $out_dir/reports/route_detail.antenna.rpt]
utl::info FLW 40 "antenna violations $antenna_nets"

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

write_db $out_dir/route_detail.odb

# Extracted after the database is written, because extraction drops the
# router's patches. The ECO stage times the routed database from this SPEF.
# A short left by the router would stop the extraction, so it is kept and
# left to the ECO stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/route_detail.spef
read_extracted $out_dir/route_detail.spef
write_stage_reports route_detail

set markers 0
if {[file exists $out_dir/reports/route_detail.drc.rpt]} {
    set handle [open $out_dir/reports/route_detail.drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        }
    }
    close $handle
}
utl::info FLW 41 "router violations $markers"
check_supplies
