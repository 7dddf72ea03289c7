# and_chain.tcl : timer's shortest falling path to y, and the timing view's
# falling arc from hclk to y, of one small netlist at SS
#   env: NETLIST (a .v here), VIEW (Liberty to write), FLOW_HOME, THREADS,
#   JOINT (laypnr's set_joint_inputs, 0 or 1)
source [file dirname [info script]]/../../scripts/check_kit.tcl
read_kit_libraries slow
read_verilog $::env(NETLIST)
link_design mini
if {[info exists ::env(JOINT)] && [info commands set_joint_inputs] ne ""} {
    set_joint_inputs $::env(JOINT)
}
create_clock -name hclk -period 4000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock hclk [get_ports {d si}]
set_input_delay 900 -clock hclk [get_ports en]
set_case_analysis 0 [get_ports se]
set_output_delay 0 -clock hclk [get_ports y]
set_load 10 [get_ports y]
report_checks -path_delay min -fall_to [get_ports y] -fields {slew cap} -digits 2
if {[info commands ord::get_db_block] ne ""} {
    write_timing_model -corner slow -library_name mini $::env(VIEW)
}
