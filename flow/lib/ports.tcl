# ============================================================================
# ports.tcl : port buffers restored after timing repair
# ============================================================================

proc is_buffer_cell {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Timing repair can hang logic straight on a port net beside its buffer.
# Each such input load, and each output that logic drives, gets a buffer of
# its own again. Clock ports and the scan controls are left alone.
proc buffer_bare_ports {buffer_cell} {
    set skipped {scan_en scan_mode}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skipped [get_full_name $source]
        }
    }

    set inserted 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skipped} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set bare {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![is_buffer_cell [$iterm getInst]]} {
                    lappend bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {[llength $bare]} {
                insert_buffer -buffer_cell $buffer_cell -load_pins $bare -buffer_name port_buffer
                incr inserted
            }
        } else {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && ![is_buffer_cell [$iterm getInst]]} {
                    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer
                    incr inserted
                }
            }
        }
    }
    utl::info FLW 43 "buffered $inserted bare port nets"
    return $inserted
}
