# ============================================================================
# pins.tcl : port groups placed along die edges
# ============================================================================

# Ports whose names match any of the patterns, bus bits in index order.
proc ports_matching {patterns} {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set bit 0
                regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
                regsub {\[[0-9]+\]$} $name {} base
                lappend keyed [list $base $bit $name]
                break
            }
        }
    }
    set names {}
    foreach item [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {
        lappend names [lindex $item 2]
    }
    return $names
}

# Span along x, in microns, of the pins of another level's DEF whose names
# match any of the patterns
proc def_pin_span {def_path patterns} {
    set handle [open $def_path]
    set dbu 1000.0
    set low ""
    set high ""
    set name ""
    set in_pins 0
    while {[gets $handle line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
        if {[regexp {^PINS } $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        }
        if {!$in_pins} {
            continue
        }
        regexp {^\s*- (\S+) \+ NET} $line -> name
        if {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set x [expr {$x / double($dbu)}]
                    if {$low eq "" || $x < $low} { set low $x }
                    if {$high eq "" || $x > $high} { set high $x }
                    break
                }
            }
        }
    }
    close $handle
    return [list $low $high]
}

# Spreads the ports evenly from one point to another along a die edge
# (south, north, west or east), in microns. Neighbouring pins alternate over
# the given layers, each pin on a track of its own layer. A reversed group
# runs from the far end, to meet a mirrored neighbour in the same order.
proc place_pin_group {patterns layers edge from to {order forward}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set names [ports_matching $patterns]
    if {$order eq "reversed"} {
        set names [lreverse $names]
    }
    set count [llength $names]
    if {$count == 0} {
        utl::error FLW 10 "no ports match $patterns"
    }

    foreach layer $layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        if {$edge in {south north}} {
            set tracks($layer) [$grid getGridX]
        } else {
            set tracks($layer) [$grid getGridY]
        }
    }

    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set target [expr {round($position * $dbu)}]
        set best [lindex $tracks($layer) 0]
        foreach track $tracks($layer) {
            if {abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set along [expr {$best / double($dbu)}]
        switch $edge {
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
    return $count
}
