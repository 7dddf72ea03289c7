# ============================================================================
# checks.tcl : constraint, macro and supply checks of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every line of the SDC must match an object: an empty list is an error.
proc read_checked_sdc {path} {
    utl::teeStringBegin
    read_sdc $path
    set messages [utl::teeStringEnd]
    set misses 0
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches nothing|STA-03[0-9][0-9]} $line]} {
            incr misses
        }
    }
    if {$misses > 0} {
        utl::error FLW 20 "$path: $misses constraints match nothing"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set messages [utl::teeStringEnd]
    if {[regexp {unconstrained endpoint|unclocked|no clock|combinational loop|not connected to} $messages]} {
        utl::error FLW 21 "constraints leave paths untimed (check_setup)"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro must be fixed, inside the core, on the manufacturing grid and
# clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::warn FLW 22 "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 23 "macro $name leaves the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::warn FLW 24 "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::warn FLW 25 "macros $name and [$other getName] overlap"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        utl::error FLW 26 "$faults macro faults"
    }
    return [llength $macros]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin must sit on a net and each supply net must be one grid.
# Before the cells are legal only the grid itself is checked.
proc check_supplies {{stage legal}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 27 "$open supply pins are on no net"
    }
    foreach net {VDD VSS} {
        if {$stage eq "global"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}
