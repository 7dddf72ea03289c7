# ============================================================================
# run_eco.tcl : ECO round on the routed database of one level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/recover_lvt.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/route_detail.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_models
read_extracted $out_dir/route_detail.spef
set_dont_use $dont_use_cells
unset_dont_use {HB*xp67_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# A swap between threshold flavors keeps the cell's geometry and wires
proc footprint {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

array set before_cell {}
foreach inst [$block getInsts] {
    set before_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set before_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set before_pins([$net getName]) [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
source $flow_dir/$level/eco.tcl

# Cells that the edits left alone stay where they are
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_cell($name)] &&
        [footprint [lindex $before_cell($name) 0]] eq [footprint [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Rerouting the touched nets
# ----------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![info exists before_cell($inst_name)] ||
                [footprint [lindex $before_cell($inst_name) 0]] ne [footprint [[$inst getMaster] getName]] ||
                [lindex $before_cell($inst_name) 1] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
utl::info FLW 42 "ECO rerouted $touched nets"
global_route -end_incremental

set layer_range [split $signal_layers -]
detailed_route \
    -bottom_routing_layer [lindex $layer_range 0] \
    -top_routing_layer [lindex $layer_range 1] \
    -output_drc $out_dir/reports/eco.drc.rpt \
    -save_guide_updates \
    -verbose 1
check_antennas -report_file $out_dir/reports/eco.antenna.rpt

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

write_db $out_dir/eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_extracted $out_dir/eco.spef
write_stage_reports eco
check_supplies
