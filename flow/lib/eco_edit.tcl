# ============================================================================
# eco_edit.tcl : rewiring of spare cells for metal-only changes
# ============================================================================

set eco_nets  {}
set eco_spare_use {}

# Sorted pins of a net, as instance/pin and port names
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Centre of an instance in database units
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean centre of a list of instances
proc eco_centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [eco_centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A net for the change, named after it
proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 72 "net $name exists"
    }
    lappend ::eco_nets $name
    return $net
}

# Takes the unused spare of a kind nearest to a point. Its inputs leave
# the cluster's tie net, and it is no longer kept from repair.
proc eco_take_spare {kind point} {
    set block [ord::get_db_block]
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(\[0-9\]+)_${kind}_\[0-9\]+\$" $name -> cluster]} {
            continue
        }
        if {[dict exists $::eco_spare_use $name]} {
            continue
        }
        lassign [eco_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 73 "no spare $kind left"
    }
    regexp {^spare_([0-9]+)_} [$best getName] -> cluster
    set tie_net [$block findNet "spare_${cluster}_tie_net"]
    $tie_net setDoNotTouch 0
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm getNet] eq $tie_net} {
            $iterm disconnect
        }
    }
    $tie_net setDoNotTouch 1
    set dbu [$block getDbUnitsPerMicron]
    dict set ::eco_spare_use [$best getName] [list [[$best getMaster] getName] $cluster \
        [format %.1f [expr {$best_distance / double($dbu)}]]]
    return $best
}

# Connects a pin of an instance to a net, off whatever it had before
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 74 "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Writes the spares taken, with their cluster and distance from the point
# they were asked for
proc eco_report_spares {path} {
    set report [open $path w]
    puts $report [format "%-22s %-22s %-8s %s" spare cell cluster "distance um"]
    dict for {name entry} $::eco_spare_use {
        lassign $entry master cluster distance
        puts $report [format "%-22s %-22s %-8s %s" $name $master $cluster $distance]
    }
    close $report
}
