# ============================================================================
# flat_timing.tcl : setup and hold of the flat assembly
# ============================================================================

source [file dirname [info script]]/flat_load.tcl

# Checks by corner: setup at SS, hold at SS and FF
set checks {
    setup slow max
    hold  slow min
    hold  fast min
}
set slack_limit $::env(FLAT_SLACK_LIMIT)
set path_count 10
set misses 0
set failing {}

proc compare_slack {first second} {
    return [expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}]
}

proc register_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [file dirname [get_full_name $pin]]
}

# ----------------------------------------------------------------------------
# Worst slack of the whole assembly
# ----------------------------------------------------------------------------

report_line ""
report_line [format "%-6s %-6s %10s %12s %10s" check corner "wns ps" "tns ps" violations]
foreach {check corner delay} $checks {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set wns ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
        }
    }
    report_line [format "%-6s %-6s %10.1f %12.1f %10d" $check $corner $wns $total [llength $paths]]
    if {$wns < $slack_limit} {
        incr misses
        lappend failing $check $corner $delay
    }
}

# Worst endpoints of each failing check
foreach {check corner delay} $failing {
    report_line ""
    report_line "# worst endpoints, $check at $corner"
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count $path_count \
        -endpoint_path_count 1 -slack_max $slack_limit]
    foreach path [lrange [lsort -command compare_slack $paths] 0 [expr {$path_count - 1}]] {
        report_line [format "%9.1f  %-58s %s" [get_property $path slack] \
            [register_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ----------------------------------------------------------------------------
# Worst paths across each partition boundary
# ----------------------------------------------------------------------------

# Scan ports and clock pins are left out of the boundary lists, but their
# paths count in the worst slack above
proc boundary_pins {instance} {
    set pins {}
    foreach pin [get_pins $instance/*] {
        if {![regexp {^(clk|scan_)} [get_property $pin name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach {check corner delay} $checks {
    report_line ""
    report_line "# boundary paths, $check at $corner"
    report_line [format "%-9s %9s  %-58s %s" partition "slack ps" startpoint endpoint]
    foreach instance $partition_instances {
        set paths [find_timing_paths -through [boundary_pins $instance] -path_delay $delay -corner $corner \
            -group_path_count $path_count -endpoint_path_count 1]
        foreach path $paths {
            report_line [format "%-9s %9.1f  %-58s %s" $instance [get_property $path slack] \
                [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# The annotation report reads the parasitics of the session's first corner,
# whichever corner is asked for. Each corner is therefore loaded again in a
# session of its own, which lists and classes its unannotated drivers.
set flat_report $::env(FLAT_REPORT)
set report_root [file rootname $flat_report]
set annotation_script [file join [file dirname [info script]] flat_annotation.tcl]
set annotation_failures {}
set class_counts {}
set switching_drivers {}
set switching_connection {}
foreach corner $corners {
    set corner_report $report_root.annotation.$corner.txt
    set corner_log $report_root.annotation.$corner.log
    file delete $corner_report
    set ::env(FLAT_CORNERS) $corner
    set ::env(FLAT_REPORT) $corner_report
    set status [catch {exec [info nameofexecutable] -no_init -exit $annotation_script >& $corner_log}]

    set verdict ""
    set readable 1
    set lines {}
    if {[file exists $corner_report]} {
        set file [open $corner_report]
        set lines [split [read $file] \n]
        close $file
    }
    foreach line $lines {
        if {[regexp {^ANNOTATION FAIL: (.*)$} $line -> reason]} {
            set verdict fail
            lappend annotation_failures "annotation at $corner: $reason"
        } elseif {$line eq "ANNOTATION PASS"} {
            set verdict pass
        } elseif {[regexp {^(unconnected|unloaded|loaded) } $line]} {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] != 8} {
                set readable 0
                continue
            }
            lassign $fields connection held value free kind cell driver net
            if {$held eq "switching"} {
                set value X
            } elseif {$held ni {case tie netlist} || $value ni {0 1}} {
                set readable 0
                continue
            }
            dict incr class_counts [list $connection $held $value $corner]
            if {$held eq "switching"} {
                dict set switching_connection $driver $connection
                dict lappend switching_drivers $driver $corner
            }
        }
    }
    if {!$readable || $verdict eq "" || ($verdict eq "pass" && $status != 0)} {
        lappend annotation_failures "annotation at $corner gave no readable result, see [file tail $corner_log]"
    }
}
set ::env(FLAT_CORNERS) $corners
set ::env(FLAT_REPORT) $flat_report

# Unannotated drivers by class
set held_labels {case "case analysis" tie "tie cell" netlist "netlist constant" switching switching}
report_line ""
report_line "# unannotated drivers by class, listed in [file tail $report_root].annotation.<corner>.txt"
report_line [format "%-12s %-17s %-5s %s" connection "held by" value [join [lmap corner $corners {format %6s $corner}] " "]]
foreach connection {unconnected unloaded loaded} {
    foreach {held value} {case 0 case 1 tie 0 tie 1 netlist 0 netlist 1 switching X} {
        set row {}
        set found 0
        foreach corner $corners {
            set key [list $connection $held $value $corner]
            set count [expr {[dict exists $class_counts $key] ? [dict get $class_counts $key] : 0}]
            lappend row [format %6d $count]
            incr found $count
        }
        if {$found > 0 || ($connection eq "loaded" && $held eq "switching")} {
            report_line [format "%-12s %-17s %-5s %s" $connection [dict get $held_labels $held] $value [join $row " "]]
        }
    }
}

# Unannotated drivers on switching nets
report_line ""
report_line "# unannotated drivers on switching nets"
report_line [format "%-58s %-12s %s" driver connection corners]
foreach connection {loaded unloaded unconnected} {
    dict for {driver driver_corners} $switching_drivers {
        if {[dict get $switching_connection $driver] eq $connection} {
            report_line [format "%-58s %-12s %s" $driver $connection $driver_corners]
        }
    }
}

set reasons $annotation_failures
if {$misses > 0} {
    set reasons [linsert $reasons 0 "$misses checks with slack under $slack_limit ps"]
}

report_line ""
if {[llength $reasons] > 0} {
    foreach reason $reasons {
        report_line "FLAT TIMING FAIL: $reason"
    }
    close $report
    exit 1
}
report_line "FLAT TIMING PASS"
close $report
