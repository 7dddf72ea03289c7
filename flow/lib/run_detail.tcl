# ============================================================================
# run_detail.tcl : design repair and detailed placement of one level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/keepouts.tcl

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $flow_dir/$level/setup.tcl

read_db $out_dir/place_global.odb
read_checked_sdc $::env(SDC)
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which sign-off asks for.
# Ports under case analysis are skipped here, and scan_en gets its tree from
# the repair below.
buffer_ports -inputs -outputs

# Nets of ports under case analysis are left alone unless asked, and scan_en
# is one of them
repair_design -case_ports
estimate_parasitics -placement

# Setup is repaired with ideal clocks too, so that the placed timing stands
# near the period before the tree is built. At the top, long wires from the
# ports and the store pipe missed by up to 260 ps here when only slew and
# load were repaired (run classes-1), though the clock stage mended them.
# Each level's setup says whether it runs.
if {$place_setup_repair} {
    repair_timing -setup -setup_margin $setup_margin
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

remove_partial_blockages
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

write_db  $out_dir/place_detail.odb
write_def $out_dir/place_detail.def
write_verilog $out_dir/place_detail.v

write_stage_reports place_detail
check_macros
check_supplies
