# ============================================================================
# reports.tcl : stage reports, timing at the slow corner
# ============================================================================

proc write_stage_reports {stage} {
    set report_dir $::env(LEVEL_DIR)/reports
    file mkdir $report_dir
    set prefix $report_dir/$stage

    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set hold_area 0.0
    set cells 0
    set slvt_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set summary [open $prefix.summary.txt w]
    puts $summary [format "stage          %s" $stage]
    puts $summary [format "wns_ns         %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    puts $summary [format "tns_ns         %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $summary [format "hold_wns_ns    %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
    puts $summary [format "cells          %d" $cells]
    puts $summary [format "cell_area_um2  %.1f" $cell_area]
    puts $summary [format "hold_area_um2  %.1f" $hold_area]
    puts $summary [format "slvt_share     %.3f" [expr {$slvt_cells / double(max($cells, 1))}]]
    puts $summary [format "macro_area_um2 %.1f" $macro_area]
    puts $summary [format "core_area_um2  %.1f" $core_area]
    puts $summary [format "utilization    %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
    close $summary

    report_worst_slack -max -digits 1
    report_tns -digits 1
    puts [read [set handle [open $prefix.summary.txt]]][close $handle]
}
