# =============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# =============================================================================

lassign $argv top out_dir sdc_file threads blackboxes
set sources [lrange $argv 5 end]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT comes first and sets the units (ps, fF). The macros' views are in ns and
# must be read last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# The weak xp and x1p sizes stay barred as in the platform. Only the rising
# DFFHQN flops have a scan twin (SDFH), so DFFHQx4, the falling-edge flops,
# the latches and SDFL are barred too. SDFH and the ICG cells stay free for
# the scan swap and the clock gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

set_thread_count $threads

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top -include rtl $sources

# Registers keep their RTL names and values, so that the sign-off RTL check
# can pair them and the scan chains match the RTL flop count.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

link_design $top

# The clock gate wrapper names its cell u_icg. Without dont_touch a gate that
# is always enabled would be dissolved into a plain clock.
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Each reset synchronizer keeps its scan bypass as a cell of its own, so that
# the raw reset reaches no logic beyond the synchronizer in functional mode.
set reset_nets [get_nets -quiet -hierarchical *.rst_n_out]
if {[llength $reset_nets]} {
    set_dont_touch $reset_nets
}

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist -flat $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/checks.txt
report_check_types -violators > $out_dir/electrical.txt
report_self_check             > $out_dir/self_check.txt
