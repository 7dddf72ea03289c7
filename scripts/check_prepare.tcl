# ============================================================================
# check_prepare.tcl : netlist and estimated parasitics of a placed level
# ============================================================================

source [file dirname [info script]]/check_kit.tcl

set out_dir $::env(CHECK_OUT)
set corners {slow fast}
file mkdir $out_dir

read_kit_lefs $::env(PARTITION_LEFS)
read_kit_libraries $corners $::env(PARTITION_LEFS)
read_def $::env(CHECK_DEF)
write_verilog $out_dir/netlist.v

# Placement estimates stand in for extraction until the level is routed.
# The files take the kit's corner names, as extracted ones do.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_check_wire_models
estimate_parasitics -placement -spef_file $out_dir/estimate.spef
foreach corner $corners {
    file rename -force $out_dir/estimate_$corner.spef $out_dir/$corner_tag($corner).spef
}
