# ============================================================================
# macro_window.tcl : setup and hold requirement at one SRAM macro input
# ============================================================================
# Times the bank's routed netlist with its extracted parasitics under one
# SDC, and reports for one macro input pin, at each corner, the library
# setup and hold requirement that the timer applies and the slack of the
# worst path to it. The same pin timed under two SDCs shows what a change
# of the constraints does to the macro's windows.
#
# Environment: NETLIST, PARASITICS (folder of SS.spef and FF.spef), SDC,
# PIN (instance/pin), CORNERS, THREADS, REPORT.

source [file dirname [info script]]/check_kit.tcl

set corners $::env(CORNERS)
read_kit_lefs
read_kit_libraries $corners
read_verilog $::env(NETLIST)
link_design grout_bank
foreach corner $corners {
    read_spef -corner $corner $::env(PARASITICS)/$corner_tag($corner).spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $::env(PIN)]]
if {[llength $pin] != 1} {
    puts "MACRO WINDOW FAIL: pin $::env(PIN) not found"
    exit 1
}

set report [open $::env(REPORT) w]
puts $report "# SDC $::env(SDC)"
puts $report "# pin $::env(PIN)"
set found 0
foreach corner $corners {
    foreach {kind check} {max setup min hold} {
        sta::redirect_string_begin
        report_checks -to $pin -path_delay $kind -corner $corner -format full_clock -digits 1
        set lines [split [sta::redirect_string_end] "\n"]
        set library ""
        set slack ""
        foreach line $lines {
            if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time" $line -> value]} {
                set library [expr {abs($value)}]
            }
            regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
        }
        if {$library eq "" || $slack eq ""} {
            puts "MACRO WINDOW FAIL: no library $check time or slack in the $check report at $corner"
            exit 1
        }
        set line [format "%-4s %-5s library %s %.1f ps, slack %.1f ps" \
                      $corner_tag($corner) $check $check $library $slack]
        puts $line
        puts $report $line
        incr found
    }
}
# The worst path into any macro input pin other than the clocks (clk,
# rclk, wclk), at each corner, so that the change is judged at every macro
# input
set macro_inputs {}
foreach instance [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {![string match *clk [get_property $input lib_pin_name]]} {
            lappend macro_inputs $input
        }
    }
}
if {![llength $macro_inputs]} {
    puts "MACRO WINDOW FAIL: no macro input pins"
    exit 1
}
foreach corner $corners {
    foreach {kind check} {max setup min hold} {
        set paths [find_timing_paths -to $macro_inputs -path_delay $kind -corner $corner]
        if {[llength $paths] != 1} {
            puts "MACRO WINDOW FAIL: no $check path into the macro inputs at $corner"
            exit 1
        }
        set path [lindex $paths 0]
        set line [format "%-4s %-5s worst of %d macro inputs: slack %.1f ps at %s" \
                      $corner_tag($corner) $check [llength $macro_inputs] \
                      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $report $line
        incr found
    }
}
close $report
puts "MACRO WINDOW: $found figures"
