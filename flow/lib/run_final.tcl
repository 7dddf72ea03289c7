# ============================================================================
# run_final.tcl : final database, netlist, parasitics and reports
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

# A level with an ECO script is finished from the ECO's database, unless
# the build names the stage
set stage_db $out_dir/route_detail.odb
if {[info exists ::env(FINAL_SOURCE)]} {
    set stage_db $out_dir/$::env(FINAL_SOURCE).odb
} elseif {[file exists $flow_dir/$level/eco.tcl]} {
    set stage_db $out_dir/eco.odb
}
read_db $stage_db
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final.pg.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_models
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_extracted $out_dir/final.spef
report_clock_latency -digits 1 > $out_dir/reports/final.latency.rpt
report_clock_skew -digits 1 > $out_dir/reports/final.skew.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 \
        > $out_dir/reports/final.hold.$corner.rpt
}
write_stage_reports final
check_macros
check_supplies
