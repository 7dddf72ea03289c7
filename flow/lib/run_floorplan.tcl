# ============================================================================
# run_floorplan.tcl : floorplan stage of one level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/keepouts.tcl
source $flow_dir/lib/scan.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design $level
read_checked_sdc $::env(SDC)
set_wire_models
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Swapped ahead of the outline, so that the core is sized for the scan netlist
swap_scan_flops

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

source $flow_dir/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

# Scan inputs stay open until the chains are stitched, so timing is checked
# after placement
check_macros
check_supplies global
