# ============================================================================
# recover_lvt.tcl : SLVT cells swapped back to LVT where slack allows
# ============================================================================

# The SLVT and LVT views of a cell share their LEF geometry apart from the
# implant, so a swap leaves every wire in place. The layout is closed at the
# faster grade, so a cell that this grade can do without is spare at the
# slower one too.
proc worst_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_lvt {margin} {
    set block [ord::get_db_block]
    set swapped 0
    set kept 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
            continue
        }

        # Clock cells set the tree's balance and stay as built. The cell's
        # drivers see its input pins change, so their slack is watched too.
        set outputs {}
        set drivers {}
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin
            } else {
                foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                    lappend drivers $driver
                }
            }
        }
        if {$on_clock || [llength $outputs] == 0} {
            incr kept
            continue
        }

        set target [odb::dbDatabase_findMaster [ord::get_db] ${base}_ASAP7_75t_L]
        if {$target eq "NULL"} {
            incr kept
            continue
        }
        set before [worst_slack $drivers]
        $inst swapMaster $target
        set worst [worst_slack $outputs]
        set after [worst_slack $drivers]
        if {($worst ne "" && $worst < $margin) ||
            ($after ne "" && $after < $margin && $after < $before)} {
            $inst swapMaster [odb::dbDatabase_findMaster [ord::get_db] $master]
            incr kept
        } else {
            incr swapped
        }
    }
    utl::info FLW 44 "SLVT cells back to LVT $swapped, kept $kept"
}
