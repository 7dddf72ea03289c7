# ============================================================================
# insertion_delay.tcl : clock insertion delay at port registers and macros
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}

# One corner a session, SS unless CORNER says fast. EXTRA_LIBS and SPEF
# must be of the same corner.
array set corner_tag {slow SS fast FF}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![info exists corner_tag($corner)]} {
    puts stderr "insertion_delay: unknown corner $corner"
    exit 1
}
set tag $corner_tag($corner)

# Cell libraries first, because the first one read sets the time unit
set liberty_dir $platform/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF} {
        read_liberty [lindex [glob $liberty_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib.gz] 0]
    }
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
foreach liberty $::env(EXTRA_LIBS) {
    read_liberty $liberty
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
source [file dirname [info script]]/../flow/lib/scan.tcl

# ----------------------------------------------------------------------------
# Registers behind the ports
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Flops whose D pin an input port reaches through buffers and inverters
# alone, and flops whose output reaches an output port so
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set frontier [list $net]
            set seen {}
            while {[llength $frontier]} {
                set further {}
                foreach net $frontier {
                    if {[dict exists $seen $net]} {
                        continue
                    }
                    dict set seen $net 1
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        set pin [[$iterm getMTerm] getName]
                        if {$pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
                            dict set found [$inst getName] input
                        } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
                            lappend further [[$inst findITerm Y] getNet]
                        }
                    }
                }
                set frontier $further
            }
        } else {
            set seen {}
            while {![dict exists $seen $net]} {
                dict set seen $net 1
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} {
                    break
                }
                if {[$driver findITerm CLK] ne "NULL"} {
                    dict set found [$driver getName] output
                    break
                }
                if {![is_buffer $driver]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return $found
}

proc latency_of {pin_name} {
    set pin [get_pins $pin_name]
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc summary {label values} {
    if {[llength $values] == 0} {
        return [format "%-34s %6d" $label 0]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [format "%-34s %6d %8.1f %8.1f %8.1f" $label [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Sinks by kind and clock port
set sinks {}
foreach {name side} [port_registers] {
    set inst [$block findInst $name]
    set clock [clock_port_of [$inst findITerm CLK]]
    dict lappend sinks "$side port registers, $clock" [latency_of "$name/CLK"]
}

set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        foreach pin {clk rclk wclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[string match grout_* [$master getName]]} {
                lappend partitions [format "%-34s %6d %8.1f" "$name/$pin" 1 [latency_of "$name/$pin"]]
            } else {
                dict lappend sinks "macro clock pins, [clock_port_of $iterm]" [latency_of "$name/$pin"]
            }
        }
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL" && [get_property [get_pins "$name/CLK"] arrival_max_rise] ne ""} {
            dict lappend sinks "all flops, [clock_port_of $iterm]" [latency_of "$name/CLK"]
        }
    }
}

set report [open $::env(REPORT) w]
set source [expr {[info exists ::env(SPEF)] ? "extracted" : "placement estimate"}]
puts $report "# $level: clock insertion delay at $tag, ps, mean of early and late, $source"
puts $report [format "%-34s %6s %8s %8s %8s" sinks count min mean max]
foreach label [lsort [dict keys $sinks]] {
    puts $report [summary $label [dict get $sinks $label]]
}
foreach line $partitions {
    puts $report $line
}
close $report
puts [read [set handle [open $::env(REPORT)]]][close $handle]
