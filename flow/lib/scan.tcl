# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Net of a port, made on demand
# ----------------------------------------------------------------------------

proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 1 "no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port_name}_net"]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavor. QN keeps its sense,
# because both cells store the complement of D. SE goes to scan_en at once,
# and SI is joined when the chains are stitched.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net scan_en]
    set swapped 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavor]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]

        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }

        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    utl::info FLW 2 "swapped $swapped flops to scan flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock port behind a clock pin
# ----------------------------------------------------------------------------

# Walks back through clock gates, buffers and inverters to the port.
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# A chain item is a list {x y flops object group}: a scan flop with a
# weight of one, or a partition chain {instance bit} that counts with its
# own flops and sits at its scan_in pin. The group is the flop's clock net,
# which a clock gate drives for a gated flop.
proc item_name {item} {
    set object [lindex $item 3]
    if {[llength $object] == 2} {
        lassign $object inst bit
        return "[$inst getName]/scan_in\[$bit\]"
    }
    return [$object getName]
}

# Orders items in a snake of bands of the given height, upward. The sort
# is stable, so sorting by x and then by band gives band-major order.
proc snake_order {items band_height} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set band [expr {$y / $band_height}]
        if {$band % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $band $x $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Orders the groups of a chain by the snake order of their centres, and the
# items of each group in snake order. Branches behind different clock gates
# may be skewed by up to the tree's limit, so a link between two of them
# needs hold cells far more often than a link inside one.
proc group_order {items band_height} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [lindex $item 4] $item
    }
    set centres {}
    dict for {group members} $groups {
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 0]
            incr y [lindex $member 1]
        }
        set count [llength $members]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] 0 $group]
    }
    set ordered {}
    foreach centre [snake_order $centres $band_height] {
        lappend ordered {*}[snake_order [dict get $groups [lindex $centre 3]] $band_height]
    }
    return $ordered
}

# Takes a pin off the constant or buffer that drove it before stitching,
# and removes that driver once it drives nothing else.
proc release_driver {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return
    }
    $pin disconnect
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        set iterms {}
    }
    if {[llength $iterms] == 0} {
        odb::dbNet_destroy $net
    }
}

# Joins one chain from scan_in[index] through its items to scan_out[index].
# The RTL ties the scan outputs and the partitions' scan inputs low, so
# each of those pins leaves its tie net first.
proc stitch_chain {index items} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach item $items {
        set object [lindex $item 3]
        if {[llength $object] == 2} {
            lassign $object inst bit
            set input [$inst findITerm "scan_in\[$bit\]"]
            release_driver $input
            $input connect $previous
            set output [$inst findITerm "scan_out\[$bit\]"]
            set net_name "[$inst getName]_scan_out_$bit"
        } else {
            [$object findITerm SI] connect $previous
            set output [$object findITerm QN]
            set net_name "[$object getName]_scan_net"
        }
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $net_name]
            $output connect $previous
        }
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    release_driver $out_port
    $out_port connect $previous
}

# Scan flops of one clock port, and the chains of partitions clocked from
# it. segment_flops maps a partition master to the flops of each of its
# chains.
proc domain_items {clock_port segment_flops} {
    set block [ord::get_db_block]
    set items {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            if {![dict exists $segment_flops $master_name] ||
                [clock_port_of [$inst findITerm clk]] ne $clock_port} {
                continue
            }
            set bit 0
            foreach flops [dict get $segment_flops $master_name] {
                set pin [$inst findITerm "scan_in\[$bit\]"]
                if {$pin eq "NULL"} {
                    utl::error FLW 4 "[$inst getName] has no scan_in\[$bit\]"
                }
                set box [$pin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend items [list $x $y $flops [list $inst $bit] "[$inst getName]/$bit"]
                incr bit
            }
        } elseif {[string match SDFH* $master_name] &&
                  [clock_port_of [$inst findITerm CLK]] eq $clock_port} {
            lassign [$inst getLocation] x y
            set clock_net [[$inst findITerm CLK] getNet]
            lappend items [list $x $y 1 $inst [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]]
        }
    }
    return $items
}

# Splits the items of one clock port into chains of equal flop count by
# vertical slices, each in snake order. A partition chain that would take
# its slice past the target waits for the next slice, which takes it ahead
# of its own items.
# A chain never ends on the first stage of a synchronizer (the stage1
# register of a grout_sync), so the last other item is moved to the end.
proc stitch_domain {clock_port chain_indices segment_flops} {
    set block [ord::get_db_block]
    set items [lsort -integer -index 0 [domain_items $clock_port $segment_flops]]

    set total 0
    foreach item $items {
        incr total [lindex $item 2]
    }

    set chain_count [llength $chain_indices]
    set band_height [expr {5 * [$block getDbUnitsPerMicron]}]
    set next 0
    set waiting {}
    set lengths {}
    set segment_counts {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set target [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
        set last_chain [expr {$chain == $chain_count - 1}]
        set members {}
        set flops 0

        set still_waiting {}
        foreach item $waiting {
            if {$last_chain || $flops + [lindex $item 2] <= $target} {
                lappend members $item
                incr flops [lindex $item 2]
            } else {
                lappend still_waiting $item
            }
        }
        set waiting $still_waiting

        while {$next < [llength $items] && ($last_chain || $flops < $target)} {
            set item [lindex $items $next]
            incr next
            if {$last_chain || $flops + [lindex $item 2] <= $target} {
                lappend members $item
                incr flops [lindex $item 2]
            } else {
                lappend waiting $item
            }
        }

        if {$::scan_order eq "clock"} {
            set ordered [group_order $members $band_height]
        } else {
            set ordered [snake_order $members $band_height]
        }
        set tail [llength $ordered]
        while {$tail > 0 && [string match *.stage1* [item_name [lindex $ordered [expr {$tail - 1}]]]]} {
            incr tail -1
        }
        if {$tail > 0 && $tail < [llength $ordered]} {
            set last_item [lindex $ordered [expr {$tail - 1}]]
            set ordered [concat [lreplace $ordered [expr {$tail - 1}] [expr {$tail - 1}]] [list $last_item]]
        }
        stitch_chain [lindex $chain_indices $chain] $ordered
        lappend lengths $flops
        set segments 0
        foreach item $ordered {
            incr segments [expr {[llength [lindex $item 3]] == 2}]
        }
        lappend segment_counts $segments
    }
    if {[llength $waiting] > 0} {
        utl::error FLW 5 "clock $clock_port: [llength $waiting] partition chains left unstitched"
    }
    utl::info FLW 3 "clock $clock_port: chains $chain_indices, lengths $lengths, partition chains $segment_counts"
    return $lengths
}
