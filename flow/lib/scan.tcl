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

# Orders flops in a snake of bands of the given height, upward.
proc snake_order {flops band_height} {
    set keyed {}
    foreach inst $flops {
        set location [$inst getLocation]
        set band [expr {[lindex $location 1] / $band_height}]
        set x [lindex $location 0]
        if {$band % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $band $x $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Joins one chain from scan_in[index] through the flops to scan_out[index].
# The RTL ties the scan outputs low, so each output leaves its tie net first.
proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_net"]
            $output connect $previous
        }
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $out_port connect $previous
}

# Splits the scan flops of one clock port into chains of equal length by
# vertical slices, each in snake order. A chain never ends on the first stage
# of a synchronizer (the stage1 register of a grout_sync), so the last other
# flop is moved to the end.
proc stitch_domain {clock_port chain_indices} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[clock_port_of [$inst findITerm CLK]] eq $clock_port} {
            lappend flops $inst
        }
    }

    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend by_x [lindex $item 1]
    }

    set chain_count [llength $chain_indices]
    set total [llength $by_x]
    set band_height [expr {5 * [$block getDbUnitsPerMicron]}]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set ordered [snake_order [lrange $by_x $first $last] $band_height]
        set tail [llength $ordered]
        while {$tail > 0 && [string match *.stage1* [[lindex $ordered [expr {$tail - 1}]] getName]]} {
            incr tail -1
        }
        if {$tail > 0 && $tail < [llength $ordered]} {
            set last_flop [lindex $ordered [expr {$tail - 1}]]
            set ordered [concat [lreplace $ordered [expr {$tail - 1}] [expr {$tail - 1}]] [list $last_flop]]
        }
        stitch_chain [lindex $chain_indices $chain] $ordered
        lappend lengths [llength $ordered]
    }
    utl::info FLW 3 "clock $clock_port: chains $chain_indices, lengths $lengths"
    return $lengths
}
