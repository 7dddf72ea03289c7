# ============================================================================
# gate_copies.tcl : a copy of a clock gate for its far port registers
# ============================================================================
#
# A port register sits beside its pin, and may lie far from the clock gate
# that clocks it and from the gate's other registers. The tree then reaches
# it through a long branch after the gate, and its clock arrives late
# against the level's mean (design specification, section 6.3). Before the
# tree is built, the registers of each clock gate are grouped: two
# registers within gate_copy_link um of each other share a group. The
# largest group keeps the gate. Every other group that holds a port
# register and whose centre lies more than gate_copy_distance um from the
# gate gets a copy of the gate, placed at its centre, with the gate's
# inputs, so that the tree builds the group's clock as a branch of its own.
# The function does not change: each copy's output is the gate's output.

set gate_copy_distance 60.0
set gate_copy_link     30.0

proc gate_copy_um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc gate_copy_is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc gate_copy_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Registers whose D pin an input port reaches through buffers alone, and
# registers whose output reaches an output port so
proc gate_copy_port_registers {} {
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
                        if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                            dict set found [$inst getName] 1
                        } elseif {[$iterm isInputSignal] && [gate_copy_is_buffer $inst]} {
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
                set driver [gate_copy_driver $net]
                if {$driver eq ""} {
                    break
                }
                if {[$driver findITerm CLK] ne "NULL"} {
                    dict set found [$driver getName] 1
                    break
                }
                if {![gate_copy_is_buffer $driver]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return $found
}

proc gate_copy_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc gate_copy_distance_of {a b} {
    return [gate_copy_um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Groups of registers linked by steps of at most gate_copy_link um, the
# largest first
proc gate_copy_clusters {registers} {
    set centres {}
    foreach inst $registers {
        lappend centres [gate_copy_centre $inst]
    }
    set count [llength $registers]
    set cluster_of [lrepeat $count -1]
    set clusters {}
    for {set seed 0} {$seed < $count} {incr seed} {
        if {[lindex $cluster_of $seed] >= 0} {
            continue
        }
        set index [llength $clusters]
        lset cluster_of $seed $index
        set members [list $seed]
        set queue [list $seed]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            set here [lindex $centres $current]
            for {set other 0} {$other < $count} {incr other} {
                if {[lindex $cluster_of $other] < 0 && \
                        [gate_copy_distance_of $here [lindex $centres $other]] <= $::gate_copy_link} {
                    lset cluster_of $other $index
                    lappend members $other
                    lappend queue $other
                }
            }
        }
        lappend clusters [lmap member [lsort -integer $members] {lindex $registers $member}]
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
}

# Finds the gates and their far port registers. With apply 0 it reports
# them and changes nothing.
proc copy_far_clock_gates {apply} {
    set block [ord::get_db_block]
    set ports [gate_copy_port_registers]
    set copies 0
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set gate_centre [gate_copy_centre $gate]
        set registers {}
        set far_ports 0
        foreach iterm [[$output getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $gate || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend registers $inst
            if {[dict exists $ports [$inst getName]] && \
                    [gate_copy_distance_of [gate_copy_centre $inst] $gate_centre] > $::gate_copy_distance} {
                incr far_ports
            }
        }
        if {$far_ports == 0} {
            continue
        }
        # The largest group keeps the gate. Another group gets a copy when
        # it holds a port register and its centre lies far from the gate.
        set groups {}
        foreach cluster [lrange [gate_copy_clusters $registers] 1 end] {
            set x 0.0
            set y 0.0
            set has_port 0
            foreach inst $cluster {
                lassign [gate_copy_centre $inst] cx cy
                set x [expr {$x + $cx}]
                set y [expr {$y + $cy}]
                if {[dict exists $ports [$inst getName]]} {
                    set has_port 1
                }
            }
            set centre [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
            if {$has_port && [gate_copy_distance_of $centre $gate_centre] > $::gate_copy_distance} {
                lappend groups $cluster
            }
        }
        set index 0
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach inst $group {
                lassign [gate_copy_centre $inst] cx cy
                set x [expr {$x + $cx}]
                set y [expr {$y + $cy}]
            }
            set cx [expr {round($x / [llength $group])}]
            set cy [expr {round($y / [llength $group])}]
            set name "[$gate getName]_port$index"
            utl::report [format "clock gate %s at (%.1f, %.1f): copy %s at (%.1f, %.1f) for %d of its %d registers, first %s" \
                [$gate getName] [gate_copy_um [lindex $gate_centre 0]] [gate_copy_um [lindex $gate_centre 1]] \
                $name [gate_copy_um $cx] [gate_copy_um $cy] [llength $group] \
                [llength $registers] [[lindex $group 0] getName]]
            incr index
            incr copies
            if {!$apply} {
                continue
            }
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach iterm [$gate getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} {
                    continue
                }
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            [$copy findITerm GCLK] connect $net
            foreach inst $group {
                set iterm [$inst findITerm CLK]
                $iterm disconnect
                $iterm connect $net
            }
            set width [[$copy getMaster] getWidth]
            set height [[$copy getMaster] getHeight]
            $copy setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
            $copy setPlacementStatus PLACED
        }
    }
    utl::report "clock gate copies: $copies"
    return $copies
}
