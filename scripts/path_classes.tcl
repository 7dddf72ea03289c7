# ============================================================================
# path_classes.tcl : worst setup slack of a level by path class
# ============================================================================

# Run as a flow stage session: LEVEL, LEVEL_DIR, SDC, CLASS_STAGE and
# CLASS_REPORT, and CLASS_SPEF for a routed stage. Every endpoint's worst path at SS goes into the class of its
# start and end: a port, a macro, a partition, the registers behind the
# level's pins, or a module of the level.
set ::env(CORNERS) slow
source [file dirname [info script]]/../flow/lib/setup.tcl
source $flow_dir/lib/checks.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/$::env(CLASS_STAGE).odb
set_wire_models

# A routed stage is timed from its extraction with the clock tree as built,
# so the port budgets count from the propagated mean arrival
set clocks ideal
set routed [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
    read_extracted $::env(CLASS_SPEF)
    set clocks propagated
}
read_checked_sdc $::env(SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# A port, a macro or partition pin, or the module of a register. Flops at
# the level itself are the registers behind its pins.
proc pin_class {pin} {
    if {[get_property $pin is_port]} {
        return [expr {[get_property $pin direction] eq "input" ? "input port" : "output port"}]
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(fakeram|fakeregfile)} $master]} {
        return "macro $master"
    }
    if {[regexp {^grout_(bank|engine)$} $master]} {
        return "partition $master"
    }
    set name [get_full_name $cell]
    if {[regexp {^spare_} $name]} {
        return "spare"
    }
    if {[string first . $name] < 0} {
        return "level flops"
    }
    regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {} module
    return $module
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
array set worst {}
array set count {}
array set failing {}
array set example {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class "[pin_class $start] -> [pin_class $end]"
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "[get_full_name $start] -> [get_full_name $end]"
    }
    incr count($class)
    if {![info exists failing($class)]} {
        set failing($class) 0
    }
    if {$slack < 0} {
        incr failing($class)
    }
}

set report [open $::env(CLASS_REPORT) w]
puts $report "# $level, stage $::env(CLASS_STAGE), setup at SS, clk period $::env(CLK_PERIOD) ps, $clocks clocks"
puts $report [format "%-56s %9s %9s %9s  %s" "start class -> end class" "wns ps" endpoints failing "worst path"]
foreach class [lsort [array names worst]] {
    puts $report [format "%-56s %9.1f %9d %9d  %s" $class $worst($class) $count($class) $failing($class) $example($class)]
}
close $report
