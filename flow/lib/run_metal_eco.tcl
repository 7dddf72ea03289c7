# ============================================================================
# run_metal_eco.tcl : metal-only change on a routed level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/eco_edit.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_models
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Base before the change
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
array set base_cell {}
foreach inst [$block getInsts] {
    set base_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set base_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set base_pins([$net getName]) [eco_net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(ECO_SCRIPT)

# Only connections may change: every cell stays as it was, where it was
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_cell($name)] ||
        $base_cell($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells] > 0 || [llength [$block getInsts]] != [array size base_cell]} {
    utl::error FLW 70 "the change added, removed, resized or moved cells: [lrange $changed_cells 0 9]"
}

# ----------------------------------------------------------------------------
# Rerouting the touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[info exists base_pins($name)] && $base_pins($name) eq [eco_net_pins $net]} {
        continue
    }
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set report [open $out_dir/reports/eco.nets.txt w]
puts $report [join [lsort $touched] \n]
close $report
utl::info FLW 71 "rerouting [llength $touched] nets"
global_route -end_incremental

set layer_range [split $signal_layers -]
detailed_route \
    -bottom_routing_layer [lindex $layer_range 0] \
    -top_routing_layer [lindex $layer_range 1] \
    -output_drc $out_dir/reports/route_detail.drc.rpt \
    -save_guide_updates \
    -verbose 1
set antenna_nets [check_antennas -report_file $out_dir/reports/route_detail.antenna.rpt]
utl::info FLW 40 "antenna violations $antenna_nets"

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

write_db $out_dir/route_detail.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/route_detail.spef
read_extracted $out_dir/route_detail.spef
foreach corner $corners {
    report_checks -corner $corner -path_delay max -through [get_nets $eco_nets] -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > $out_dir/reports/eco.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -through [get_nets $eco_nets] -group_path_count 5 \
        -digits 1 > $out_dir/reports/eco.hold.$corner.rpt
}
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
