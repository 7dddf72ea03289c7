# ============================================================================
# port_timing.tcl : port timing of one level, flat or from its abstract
# ============================================================================

# The flat side of the top is the whole assembly; the flat side of a
# partition is its own netlist and parasitics, with nothing around it.
set side   $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
set table  $::env(PORT_TABLE)
set level  grout_dir
if {[info exists ::env(PORT_LEVEL)]} {
    set level $::env(PORT_LEVEL)
}
if {$side ni {flat abstract}} {
    error "PORT_SIDE must be flat or abstract, not $side"
}
if {$level ni {grout_dir grout_bank grout_engine}} {
    error "PORT_LEVEL must be grout_dir, grout_bank or grout_engine, not $level"
}

# A table of an earlier run must not stand in for this one
file delete $table

# ----------------------------------------------------------------------------
# Flat side: the assembly for the top, the netlist alone for a partition
# ----------------------------------------------------------------------------

if {$side eq "flat" && $level ne "grout_dir"} {
    source [file dirname [info script]]/check_kit.tcl
    read_kit_lefs
    read_kit_libraries $corner
    read_verilog $::env(NETLIST_$level)
    link_design $level
    read_spef -corner $corner $::env(PARASITICS_$level)/$corner_tag($corner).spef
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
    puts "# flat $level alone: netlist $::env(NETLIST_$level), parasitics $::env(PARASITICS_$level)"
} elseif {$side eq "flat"} {
    set ::env(FLAT_CORNERS) $corner
    set ::env(FLAT_SDC)     $::env(PORT_SDC)
    set ::env(FLAT_REPORT)  [file rootname $table].load.txt
    source [file dirname [info script]]/flat_load.tcl
    close $report
}

# ----------------------------------------------------------------------------
# Abstract: LEF and Liberty under a wrapper with nothing else in it
# ----------------------------------------------------------------------------

# The wrapper is written from the LEF's signal pins, as integration would
# write its own, so that a pin missing from either view fails to link.
proc write_wrapper {lef cell path} {
    set handle [open $lef]
    set text [read $handle]
    close $handle

    set order {}
    set width {}
    set direction {}
    set pin ""
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        if {$key eq "PIN"} {
            set pin [lindex $words 1]
            set pin_direction ""
            set use SIGNAL
        } elseif {$pin ne "" && $key eq "DIRECTION"} {
            set pin_direction [string tolower [lindex $words 1]]
        } elseif {$pin ne "" && $key eq "USE"} {
            set use [lindex $words 1]
        } elseif {$pin ne "" && $key eq "END" && [lindex $words 1] eq $pin} {
            if {$use eq "SIGNAL"} {
                set base $pin
                set bit -1
                regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit
                if {![dict exists $width $base]} {
                    lappend order $base
                    dict set width $base -1
                    dict set direction $base $pin_direction
                }
                if {$bit > [dict get $width $base]} {
                    dict set width $base $bit
                }
            }
            set pin ""
        }
    }
    if {[llength $order] == 0} {
        error "$lef: no signal pins of $cell"
    }

    set handle [open $path w]
    puts $handle "module ${cell}_wrapper ([join $order {, }]);"
    foreach base $order {
        set bits [dict get $width $base]
        set range [expr {$bits >= 0 ? "\[$bits:0\] " : ""}]
        puts $handle "    [dict get $direction $base] $range$base;"
    }
    puts $handle "    $cell u_$cell ([join [lmap base $order {format .%s(%s) $base $base}] {, }]);"
    puts $handle "endmodule"
    close $handle
}

if {$side eq "abstract"} {
    source [file dirname [info script]]/check_kit.tcl
    set lef $::env(ABSTRACT_LEF)
    set cell [file rootname [file tail $lef]]
    read_kit_lefs [list $lef]
    read_kit_libraries $corner
    read_liberty -corner $corner $::env(ABSTRACT_LIB)

    set wrapper [file rootname $table].wrapper.v
    write_wrapper $lef $cell $wrapper
    read_verilog $wrapper
    link_design ${cell}_wrapper

    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
}

# The flat side and the abstract are timed with the settings that the views
# were written with
if {[info exists ::env(VIEW_TIMING_HOOKS)] && $::env(VIEW_TIMING_HOOKS) ne ""} {
    source $::env(VIEW_TIMING_HOOKS)
}

# ----------------------------------------------------------------------------
# Port delays at zero from the clock pin
# ----------------------------------------------------------------------------

# The mode's budgets count from the mean arrival at the registers, which the
# abstract does not have. Every delay is set to zero against its own clock
# instead, so that a slack is the port's own share of the period.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
    }
}

# A port that is bounded by an exception alone, such as a reset, has no
# clock and keeps its constraint.
set clock_of {}
foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set property startpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set property endpoint_clock
    }
    foreach path $paths {
        set clock [get_property $path $property]
        if {$clock ne ""} {
            dict set clock_of $name [get_name $clock]
            break
        }
    }
    if {[llength $paths] && ![dict exists $clock_of $name]} {
        dict set clock_of $name -
    }
}

dict for {name clock} $clock_of {
    if {$clock eq "-"} {
        continue
    }
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        unset_input_delay -clock $clock $port
        set_input_delay 0 -clock $clock $port
    } else {
        unset_output_delay -clock $clock $port
        set_output_delay 0 -clock $clock $port
    }
}

# ----------------------------------------------------------------------------
# Setup and hold slack at every port
# ----------------------------------------------------------------------------

# Paths between a port and a register inside, and paths from port to port,
# are kept apart, since the views model them by different arcs.
proc worst_slacks {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        set far endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        set far startpoint
    }
    set worst [dict create register - port -]
    foreach path $paths {
        set kind [expr {[get_property [get_property $path $far] is_port] ? "port" : "register"}]
        set slack [get_property $path slack]
        if {[dict get $worst $kind] eq "-" || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    return [lmap kind {register port} {
        set slack [dict get $worst $kind]
        expr {$slack eq "-" ? "-" : [format %.1f $slack]}
    }]
}

set handle [open $table w]
puts $handle "# $side $corner: port direction clock, setup and hold slack in ps to registers, then to ports"
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $clock_of $name]} {
        puts $handle [format "%-24s %-6s %-5s untimed" $name $direction -]
        continue
    }
    lassign [worst_slacks $port max] setup_register setup_port
    lassign [worst_slacks $port min] hold_register hold_port
    puts $handle [format "%-24s %-6s %-5s %9s %9s %9s %9s" $name $direction [dict get $clock_of $name] \
        $setup_register $hold_register $setup_port $hold_port]
}
close $handle
