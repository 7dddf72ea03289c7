# ============================================================================
# flat_load.tcl : top and partitions linked flat with parasitics
# ============================================================================

source [file dirname [info script]]/check_kit.tcl

set corners $::env(FLAT_CORNERS)
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set partition_instances [concat $bank_instances u_engine]

read_kit_lefs
read_kit_libraries $corners

# Partition netlists before the top, so that its instances link to them
read_verilog $::env(NETLIST_grout_bank)
read_verilog $::env(NETLIST_grout_engine)
read_verilog $::env(NETLIST_grout_dir)
link_design -hier grout_dir

# Each copy of a partition takes that partition's parasitics
foreach corner $corners {
    set spef $corner_tag($corner).spef
    read_spef -corner $corner $::env(PARASITICS_grout_dir)/$spef
    foreach instance $bank_instances {
        read_spef -corner $corner -path $instance $::env(PARASITICS_grout_bank)/$spef
    }
    read_spef -corner $corner -path u_engine $::env(PARASITICS_grout_engine)/$spef
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Timer settings of the run, such as a gate's inputs timed one at a time
set timing_hooks ""
if {[info exists ::env(FLAT_TIMING_HOOKS)] && $::env(FLAT_TIMING_HOOKS) ne ""} {
    set timing_hooks $::env(FLAT_TIMING_HOOKS)
    source $timing_hooks
}

proc report_line {text} {
    puts $text
    puts $::report $text
}

set report [open $::env(FLAT_REPORT) w]
report_line "# flat [file tail $::env(FLAT_SDC)], clk period $::env(CLK_PERIOD) ps, corners $corners"
report_line "# timer settings [expr {$timing_hooks eq "" ? "default" : $timing_hooks}]"
foreach level {grout_dir grout_bank grout_engine} {
    report_line [format "%-13s netlist %s" $level $::env(NETLIST_$level)]
    report_line [format "%-13s parasitics %s" "" $::env(PARASITICS_$level)]
}
