# ============================================================================
# grout_dir.tcl : zero-enable stores mark no line, in spare cells
# ============================================================================

# The store pipe's S0 valid feeds the marking of lines (steering and epoch
# table) and the S1 stage. Only the marking side is gated, by the OR of the
# 32 byte enables, reduced as the store enters S0 into two spare flops:
#
#   enables_low  <= |w_st_be[15:0]     (OR4 x 4, OR4, spare flop)
#   enables_high <= |w_st_be[31:16]    (OR4 x 4, OR4, spare flop)
#   marking valid = S0 valid & (enables_low | enables_high)
#
# The flops have only an inverted output, so the marking side takes
#
#   marking QN = S0 valid QN | (enables_low QN & enables_high QN)
#
# from one AO22, which keeps the path from S0 to the marking registers one
# gate longer than before. Every spare is taken next to S0's valid flop,
# where the marking starts. The OR trees tap each enable's buffer chain
# from the west pins where it passes nearest, so the long wires stay on
# the input side, which has the slack.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sense of a flop's output
# ----------------------------------------------------------------------------

# Number of inversions from an input port to a pin, through buffers,
# inverters and simple gates. The search fails on any other cell.
proc inversions_from_port {iterm port depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 0
        }
    }
    if {$depth > 12} {
        return -1
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUFx|HB[0-9]|AND[0-9]|OR[0-9])} $master]} {
            set invert 0
        } elseif {[regexp {^(INVx|NAND[0-9]|NOR[0-9])} $master]} {
            set invert 1
        } else {
            return -1
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set found [inversions_from_port $input $port [expr {$depth + 1}]]
            if {$found >= 0} {
                return [expr {$found + $invert}]
            }
        }
    }
    return -1
}

# 1 when a flop's QN carries the complement of the port that feeds its D
proc output_inverted {inst port} {
    set found [inversions_from_port [$inst findITerm D] $port 0]
    if {$found < 0} {
        utl::error FLW 80 "no path from $port to [$inst getName]/D through simple gates"
    }
    return [expr {($found % 2) == 0}]
}

# The flop whose register name, without the escapes of its brackets,
# starts with the given prefix
proc find_flop {prefix} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 81 "[llength $matches] flops start with $prefix"
    }
    return [lindex $matches 0]
}

# ----------------------------------------------------------------------------
# S0 flops
# ----------------------------------------------------------------------------

set valid_flop [find_flop {u_store_pipe.u_s0.out_valid$}]
if {![output_inverted $valid_flop w_st_valid]} {
    utl::error FLW 82 "S0 valid QN is not inverted, and this change is built for one that is"
}
set valid_net [[$valid_flop findITerm QN] getNet]

set enable_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend enable_flops [find_flop "u_store_pipe.u_s0.out_payload\[[expr {256 + $bit}]\]\$"]
}

# ----------------------------------------------------------------------------
# Loads of the valid
# ----------------------------------------------------------------------------

# Every pin that the valid's QN reaches through buffers and inverters, with
# its number of inversions. A pin is on the S1 side when its cone reaches
# only S1's flops and clock gate, and on the marking side otherwise.
proc endpoints_of {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
        return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set found {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend found {*}[endpoints_of $load]
                }
            }
            foreach bterm [[$output getNet] getBTerms] {
                lappend found [$bterm getName]
            }
        }
    }
    return [lsort -unique $found]
}

# The S1 stage and the next flop of the valid's scan chain keep the ungated
# valid. The chain's link can pass buffers, so a scan input anywhere in the
# tree counts with S1.
proc keeps_valid {endpoint} {
    return [expr {[string match u_store_pipe.u_s1.* $endpoint] || [string match */SI $endpoint]}]
}

proc on_s1_side {endpoints} {
    foreach endpoint $endpoints {
        if {![keeps_valid $endpoint]} {
            return 0
        }
    }
    return 1
}

# Walks the buffer and inverter tree under the valid. Pins on the S1 side
# are collected with their inversions, and the walk goes down a buffer or
# inverter whose cone holds both sides.
set s1_pins {}
proc walk_valid_tree {net inversions} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set endpoints [endpoints_of $load]
        if {[on_s1_side $endpoints]} {
            lappend ::s1_pins [list $load $inversions]
            continue
        }
        set keeping 0
        foreach endpoint $endpoints {
            set keeping [expr {$keeping || [keeps_valid $endpoint]}]
        }
        if {!$keeping} {
            continue
        }
        if {[regexp {^(BUFx|HB[0-9])} $master]} {
            walk_valid_tree [[$inst findITerm Y] getNet] $inversions
        } elseif {[regexp {^INVx} $master]} {
            walk_valid_tree [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
        } else {
            utl::error FLW 84 "[$inst getName] ($master) feeds both S1 and the marking"
        }
    }
}
walk_valid_tree $valid_net 0
if {[llength $s1_pins] == 0} {
    utl::error FLW 85 "no S1 load found under the S0 valid"
}

# ----------------------------------------------------------------------------
# Enable reduction
# ----------------------------------------------------------------------------

# The nets that carry an enable from its pin to S0's D, through buffers and
# inverters, as {net inversions driver} from S0 backward
proc enable_chain {flop port} {
    set chain {}
    set inversions 0
    set net [[$flop findITerm D] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            if {[[lindex [$net getBTerms] 0] getName] ne $port} {
                break
            }
            return $chain
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend chain [list $net $inversions $driver]
        set master [[$driver getMaster] getName]
        if {[regexp {^INVx} $master]} {
            incr inversions
        } elseif {![regexp {^(BUFx|HB[0-9])} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 86 "$port does not reach [$flop getName]/D through buffers and inverters"
}

# The net of an enable's chain, in its true sense, whose driver is nearest
# to a gate. A tap there adds the shortest branch and sees the enable
# earlier than S0 does.
proc enable_tap {chain gate} {
    lassign [eco_centre $gate] x y
    set best ""
    foreach link $chain {
        lassign $link net inversions driver
        if {$inversions % 2} {
            continue
        }
        lassign [eco_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 88 "no net of [$gate getName]'s enable carries it in its true sense"
    }
    return $best
}

set enable_chains {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend enable_chains [enable_chain [lindex $enable_flops $bit] "w_st_be\[$bit\]"]
}

set marking_gate [eco_take_spare ao22 [eco_centre $valid_flop]]

set half_qn_nets {}
foreach half {low high} first {0 16} {
    set group_gates {}
    set group_nets {}
    for {set group 0} {$group < 4} {incr group} {
        set base [expr {$first + 4 * $group}]
        set gate [eco_take_spare or4 [eco_centre $marking_gate]]
        foreach pin {A B C D} offset {0 1 2 3} {
            eco_connect $gate $pin [enable_tap [lindex $enable_chains [expr {$base + $offset}]] $gate]
        }
        set net [eco_new_net eco_store_enables_${half}_$group]
        eco_connect $gate Y $net
        lappend group_gates $gate
        lappend group_nets $net
    }

    set gate [eco_take_spare or4 [eco_centre $marking_gate]]
    foreach pin {A B C D} net $group_nets {
        eco_connect $gate $pin $net
    }
    set any_net [eco_new_net eco_store_enables_${half}_any]
    eco_connect $gate Y $any_net

    # The flop is taken beside the tree, and keeps its clock, scan input and
    # scan enable, and so its place on the scan chain
    set flop [eco_take_spare flop [eco_centre $gate]]
    eco_connect $flop D $any_net
    set qn_net [[$flop findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
        utl::error FLW 87 "[$flop getName] is on no scan chain"
    }
    lappend half_qn_nets $qn_net
}

# ----------------------------------------------------------------------------
# Marking valid
# ----------------------------------------------------------------------------

set marking_net [eco_new_net eco_store_marking_qn]
eco_connect $marking_gate A1 [lindex $half_qn_nets 0]
eco_connect $marking_gate A2 [lindex $half_qn_nets 1]
eco_connect $marking_gate B1 $valid_net
eco_connect $marking_gate B2 $valid_net
eco_connect $marking_gate Y $marking_net

# The marking side takes every load of the valid, and the S1 and scan
# pins go back to the ungated valid in their own sense
foreach load [$valid_net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $marking_gate} {
        eco_connect [$load getInst] [[$load getMTerm] getName] $marking_net
    }
}

# The ungated loads hang on a spare buffer and a spare inverter, so that
# the valid's own wire carries no more load than before
set buffered_net ""
set inverted_net ""
foreach entry $s1_pins {
    lassign $entry load inversions
    if {$inversions % 2 == 0} {
        if {$buffered_net eq ""} {
            set buffer [eco_take_spare buf [eco_centre $valid_flop]]
            eco_connect $buffer A $valid_net
            set buffered_net [eco_new_net eco_store_valid_qn]
            eco_connect $buffer Y $buffered_net
        }
        set target $buffered_net
    } else {
        if {$inverted_net eq ""} {
            set inverter [eco_take_spare inv [eco_centre $valid_flop]]
            eco_connect $inverter A $valid_net
            set inverted_net [eco_new_net eco_store_valid]
            eco_connect $inverter Y $inverted_net
        }
        set target $inverted_net
    }
    eco_connect [$load getInst] [[$load getMTerm] getName] $target
}

eco_report_spares $::env(LEVEL_DIR)/reports/eco.spares.txt
