# ============================================================================
# flat_annotation.tcl : unannotated drivers of one corner, by class
# ============================================================================

source [file dirname [info script]]/flat_load.tcl

set corner [lindex $corners 0]
set failures {}

# ----------------------------------------------------------------------------
# Annotation report
# ----------------------------------------------------------------------------

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]

# Drivers without parasitics follow the first count, drivers with a part of
# them follow the second. Any other line fails the check.
set drivers {}
set section ""
set counts {}
foreach line [split $annotation \n] {
    if {$section eq "" && [regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
        set section none
        dict set counts none $count
    } elseif {$section eq "none" && [regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counts partial $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend drivers $name $section
    } elseif {[string trim $line] ne ""} {
        lappend failures "annotation report line not understood: $line"
    }
}

foreach {section label} {none "unannotated" partial "partially unannotated"} {
    set listed 0
    foreach {name kind} $drivers {
        if {$kind eq $section} {
            incr listed
        }
    }
    if {![dict exists $counts $section]} {
        lappend failures "annotation report gives no count of $label drivers"
    } elseif {[dict get $counts $section] != $listed} {
        lappend failures "annotation report counts [dict get $counts $section] $label drivers and lists $listed"
    }
}

# ----------------------------------------------------------------------------
# Connection and value of each driver
# ----------------------------------------------------------------------------

proc driver_net {pin} {
    if {[$pin is_top_level_port]} {
        return [get_nets -quiet -of_objects [get_ports [get_full_name $pin]]]
    }
    set net [$pin net]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Leaf inputs and output ports on the net, across the hierarchy
proc load_count {net} {
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

set rows {}
foreach {name kind} $drivers {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend failures "driver $name of the annotation report is not in the design"
        continue
    }
    set net [driver_net $pin]
    set cell port
    set tie 0
    if {![$pin is_top_level_port]} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set tie [expr {[get_property [get_property $pin liberty_port] function] in {0 1}}]
    }
    if {$net eq ""} {
        set connection unconnected
        set net_name -
    } else {
        set connection [expr {[load_count $net] > 0 ? "loaded" : "unloaded"}]
        set net_name [get_full_name $net]
    }
    dict set rows $name [list $kind $connection $cell $net_name [sta::pin_sim_logic_value $pin] $tie]
}

# Values are read again without the mode's case analysis, which tells the
# constants of the mode from those of the netlist
set case_ports {}
foreach port [get_ports *] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
        lappend case_ports "[get_full_name $port]=$value"
        unset_case_analysis $port
    }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

report_line "# case analysis of the mode: [expr {$case_ports eq "" ? "none" : [join $case_ports]}]"
set found [lmap section {none partial} {expr {[dict exists $counts $section] ? [dict get $counts $section] : "?"}}]
report_line "# $corner corner: [lindex $found 0] drivers without parasitics, [lindex $found 1] with a part of them"
report_line ""
report_line [format "%-11s %-9s %-5s %-4s %-10s %-26s %-52s %s" \
    connection held value free annotation cell driver net]

set switching 0
dict for {name row} $rows {
    lassign $row kind connection cell net_name value tie
    set free [sta::pin_sim_logic_value [sta::find_pin $name]]
    if {$value ni {0 1}} {
        set held switching
    } elseif {$tie} {
        set held tie
    } elseif {$free ni {0 1}} {
        set held case
    } else {
        set held netlist
    }
    report_line [format "%-11s %-9s %-5s %-4s %-10s %-26s %-52s %s" \
        $connection $held $value $free $kind $cell $name $net_name]
    if {$connection eq "loaded" && $held eq "switching"} {
        incr switching
    }
}

# A net that drives nothing is timed to no endpoint, so only loaded nets
# fail here
if {$switching > 0} {
    lappend failures "switching nets with loads and no parasitics: $switching"
}

report_line ""
foreach reason $failures {
    report_line "ANNOTATION FAIL: $reason"
}
if {[llength $failures] > 0} {
    close $report
    exit 1
}
report_line "ANNOTATION PASS"
close $report
