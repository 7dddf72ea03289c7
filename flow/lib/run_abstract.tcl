# ============================================================================
# run_abstract.tcl : abstract, one corner's timing view, or one mode's SDC
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set view_dir $out_dir
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}
source $flow_dir/$level/setup.tcl

read_db $out_dir/final.odb
set ::clock_tree_built 1
set_wire_models

# Hand-off views read the sign-off extraction of each corner. The flow's own
# views read the router's, because the top is built before the partitions'
# sign-off runs.
proc read_view_parasitics {} {
    foreach corner $::corners {
        if {[info exists ::env(PARASITICS)]} {
            read_spef -corner $corner $::env(PARASITICS)/$::corner_tag($corner).spef
        } else {
            read_spef -corner $corner $::out_dir/final.spef
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The budgets' reference pins are picked once the clock arrivals are
# extracted, and written out by name, so that the file no longer sources the
# sign-off command's sdc.tcl. The port drive stays in.
if {[info exists ::env(VIEW_SDC)]} {
    read_view_parasitics
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set written $::env(VIEW_SDC).written
    write_sdc -digits 4 $written

    # The writer names the slow library in every driving cell, which would
    # hold at every corner, so the name is taken out. The units are stated
    # because the writer leaves them to the libraries.
    set handle [open $written]
    set text [read $handle]
    close $handle
    file delete $written
    regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
    if {![regsub {\ncurrent_design \S+\n} $text "&set_units -time ps -capacitance fF\n" text]} {
        utl::error FLW 60 "$written: no current_design line to state the units after"
    }

    # The neighbours clock their port registers at the mean arrival that the
    # budgets count from, so it is noted beside the reference pins
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set figures [lmap corner $corners {format "%s %.1f ps" $corner [mean_clock_arrival $name $corner]}]
        append text "# mean clock arrival at the registers of $name: [join $figures {, }]\n"
    }
    set handle [open $::env(VIEW_SDC) w]
    puts -nonewline $handle $text
    close $handle
    exit
}

# ----------------------------------------------------------------------------
# Abstract and timing view of one corner
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

# The view carries the routed tree's insertion delay for the top to balance
# against. It is written without the input driving cells, which a model
# writer can count into every arc.
set ::grout_timing_view 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_view_parasitics

# Hand-off views take the timer settings that their read-back uses
if {[info exists ::env(VIEW_TIMING_HOOKS)] && $::env(VIEW_TIMING_HOOKS) ne ""} {
    source $::env(VIEW_TIMING_HOOKS)
}
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner $view_dir/$level.$corner.lib
