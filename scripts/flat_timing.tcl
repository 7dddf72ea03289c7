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

# Nets held constant by the mode's case analysis carry no estimated wire,
# so a count is given and not judged
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
foreach line [split $annotation \n] {
    if {[regexp {unannotated|Found} $line]} {
        report_line "# $line"
    }
}

report_line ""
if {$misses > 0} {
    report_line "FLAT TIMING FAIL: $misses checks with slack under $slack_limit ps"
    close $report
    exit 1
}
report_line "FLAT TIMING PASS"
close $report
