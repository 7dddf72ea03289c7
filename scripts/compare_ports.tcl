#!/usr/bin/env tclsh
# ============================================================================
# compare_ports.tcl : a level's abstract against flat timing, by port
# ============================================================================

if {[llength $argv] < 6 || [llength $argv] % 3 != 0} {
    puts stderr "usage: compare_ports.tcl REPORT OPTIMISTIC_PS PESSIMISTIC_PS CORNER FLAT ABSTRACT ..."
    exit 2
}
lassign $argv report_path optimistic_limit pessimistic_limit
set runs [lrange $argv 3 end]
set checks {setup_register hold_register setup_port hold_port}
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# ----------------------------------------------------------------------------
# Tables of port_timing.tcl
# ----------------------------------------------------------------------------

# Every line must parse, and a table without ports is a fault.
proc read_table {path side corner} {
    set rows {}
    if {[catch {open $path} handle]} {
        fault "$path: cannot be read"
        return $rows
    }
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {![string match "# $side $corner:*" [lindex $lines 0]]} {
        fault "$path: not a $side table of corner $corner"
        return $rows
    }
    foreach line [lrange $lines 1 end] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 4 && [lindex $words 3] eq "untimed"} {
            dict set rows [lindex $words 0] [list [lindex $words 1] - untimed]
            continue
        }
        set values [lrange $words 3 end]
        if {[llength $words] != 7 || [lindex $words 1] ni {input output} ||
            [llength [lsearch -all -inline -not -regexp $values {^(-|-?[0-9]+\.[0-9])$}]]} {
            fault "$path: unparsed line '$line'"
            continue
        }
        dict set rows [lindex $words 0] [list [lindex $words 1] [lindex $words 2] $values]
    }
    if {[dict size $rows] == 0} {
        fault "$path: no ports"
    }
    return $rows
}

# The top's ports group by edge; a partition's, other than scan and reset,
# form one group.
proc edge_of {port} {
    foreach {prefix edge} {w_ west e_ east ahb_ north scan_ scan} {
        if {[string match $prefix* $port]} {
            return $edge
        }
    }
    if {$port in {rst_n hresetn}} {
        return reset
    }
    return ports
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A difference is the abstract's slack less the flat slack, so a positive one
# reads the abstract optimistic. A port bounded by an exception alone (no
# clock) keeps its arcs to registers out of the judgment, because a Liberty
# check arc holds the clock's insertion delay that such an exception ignores.
set groups {}
set excluded {}
set untimed {}
set compared 0
foreach {corner flat_path abstract_path} $runs {
    set flat [read_table $flat_path flat $corner]
    set abstract [read_table $abstract_path abstract $corner]
    foreach port [lsort -unique [concat [dict keys $flat] [dict keys $abstract]]] {
        if {![dict exists $flat $port] || ![dict exists $abstract $port]} {
            fault "$corner $port: in one table only"
            continue
        }
        lassign [dict get $flat $port] direction clock flat_values
        lassign [dict get $abstract $port] abstract_direction abstract_clock abstract_values
        if {$direction ne $abstract_direction || $clock ne $abstract_clock} {
            fault "$corner $port: $direction on $clock flat, $abstract_direction on $abstract_clock in the abstract"
            continue
        }
        if {$flat_values eq "untimed" || $abstract_values eq "untimed"} {
            if {$flat_values ne $abstract_values} {
                fault "$corner $port: untimed in one view only"
            } else {
                dict incr untimed "$corner [edge_of $port] $direction"
            }
            continue
        }
        foreach check $checks flat_slack $flat_values abstract_slack $abstract_values {
            if {$flat_slack eq "-" && $abstract_slack eq "-"} {
                continue
            }
            if {$flat_slack eq "-" || $abstract_slack eq "-"} {
                fault "$corner $port $check: timed in one view only (flat $flat_slack, abstract $abstract_slack)"
                continue
            }
            set difference [expr {$abstract_slack - $flat_slack}]
            if {$clock eq "-" && [string match *_register $check]} {
                lappend excluded [format "%-5s %-10s %-15s %9.1f %9.1f %8.1f" $corner $port $check \
                    $flat_slack $abstract_slack $difference]
                continue
            }
            incr compared
            set key [list $corner [edge_of $port] $direction {*}[split $check _]]
            if {![dict exists $groups $key]} {
                dict set groups $key [list 0 $flat_slack $abstract_slack $difference $port $difference $port]
            }
            lassign [dict get $groups $key] count flat_worst abstract_worst high high_port low low_port
            set flat_worst [expr {min($flat_worst, $flat_slack)}]
            set abstract_worst [expr {min($abstract_worst, $abstract_slack)}]
            if {$difference > $high} {
                set high $difference
                set high_port $port
            }
            if {$difference < $low} {
                set low $difference
                set low_port $port
            }
            dict set groups $key [list [incr count] $flat_worst $abstract_worst $high $high_port $low $low_port]
            if {$difference > $optimistic_limit} {
                fault [format "%s %s %s: abstract %.1f ps optimistic" $corner $port $check $difference]
            } elseif {-$difference > $pessimistic_limit} {
                fault [format "%s %s %s: abstract %.1f ps pessimistic" $corner $port $check [expr {-$difference}]]
            }
        }
    }
}
if {$compared == 0} {
    fault "no port arc compared"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_path w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "# abstract less flat slack, ps; limits $optimistic_limit ps optimistic, $pessimistic_limit ps pessimistic"
line [format "%-5s %-6s %-6s %-8s %-5s %5s %9s %9s %8s %-18s %8s %s" corner edge dir arcs check ports \
    flat abstract max port min port]
foreach key [lsort [dict keys $groups]] {
    lassign $key corner edge direction check arcs
    lassign [dict get $groups $key] count flat_worst abstract_worst high high_port low low_port
    line [format "%-5s %-6s %-6s %-8s %-5s %5d %9.1f %9.1f %8.1f %-18s %8.1f %s" $corner $edge $direction \
        $arcs $check $count $flat_worst $abstract_worst $high $high_port $low $low_port]
}

line ""
line "# not judged: arcs to registers of ports bounded by an exception alone"
line [format "%-5s %-10s %-15s %9s %9s %8s" corner port check flat abstract diff]
foreach text $excluded {
    line $text
}

line ""
line "# untimed in both views (unread inputs, constant outputs, case analysis)"
dict for {key count} $untimed {
    line [format "%-20s %5d" $key $count]
}

line ""
foreach text [lrange $faults 0 29] {
    line "MISS $text"
}
if {[llength $faults] > 30} {
    line "MISS ... [expr {[llength $faults] - 30}] more"
}
if {[llength $faults]} {
    line "READBACK FAIL: [llength $faults] misses"
    close $report
    exit 1
}
line "READBACK PASS: $compared port arcs within the limits"
close $report
