# =============================================================================
# grout_dir.ports.sdc : top level port budgets and crossings
# =============================================================================

source [file join [file dirname [info script]] grout_shared.sdc]
source /opt/signoff/sdc.tcl

set clk_mean  [at_mean_arrival clk]
set hclk_mean [at_mean_arrival hclk]

# -----------------------------------------------------------------------------
# West edge: mesh stop, stores and lanes
# -----------------------------------------------------------------------------
set west_inputs  [get_ports -filter "direction == input"  w_*]
set west_outputs [get_ports -filter "direction == output" w_*]
set_input_delay  {*}$clk_mean -max 375 $west_inputs
set_input_delay  {*}$clk_mean -min 0   $west_inputs
set_output_delay {*}$clk_mean -max 375 $west_outputs
set_output_delay {*}$clk_mean -min 0   $west_outputs

# -----------------------------------------------------------------------------
# East edge: scratchpad and mesh injection port
# -----------------------------------------------------------------------------
set east_inputs  [get_ports -filter "direction == input"  e_*]
set east_outputs [get_ports -filter "direction == output" e_*]
set_input_delay  {*}$clk_mean -max 530 $east_inputs
set_input_delay  {*}$clk_mean -min 0   $east_inputs
set_output_delay {*}$clk_mean -max 530 $east_outputs
set_output_delay {*}$clk_mean -min 0   $east_outputs

# -----------------------------------------------------------------------------
# North edge: AHB-Lite on hclk
# -----------------------------------------------------------------------------
set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$hclk_mean -max 2200 $ahb_inputs
set_input_delay  {*}$hclk_mean -min 0    $ahb_inputs
set_output_delay {*}$hclk_mean -max 2200 $ahb_outputs
set_output_delay {*}$hclk_mean -min 0    $ahb_outputs

# -----------------------------------------------------------------------------
# North edge: scan chains
# -----------------------------------------------------------------------------
# The scan ports take the west budget in both modes. Chains 0 to 14 shift on
# clk and chain 15 on hclk.
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_inputs  "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs  [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set_input_delay  {*}$clk_mean -max 375 $clk_scan_inputs
set_input_delay  {*}$clk_mean -min 0   $clk_scan_inputs
set_output_delay {*}$clk_mean -max 375 $clk_scan_outputs
set_output_delay {*}$clk_mean -min 0   $clk_scan_outputs

set_input_delay  {*}$hclk_mean -max 375 [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_mean -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_mean -max 375 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_mean -min 0   [get_ports {scan_out[15]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# rst_n asserts the clk reset synchronizer at once and is released on clk,
# so the pin is left unclocked. One clk period bounds its wire, and the
# resynchronized release leaves no hold requirement.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is bounded alike by one hclk period, and its release is
# resynchronized on hclk.
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------
# Every crossing signal enters a two-flop synchronizer, and multi-bit
# configuration and status words are held stable until the synchronized
# request has passed. One clk period bounds the skew between the bits well
# inside the two destination cycles of the handshake, and the synchronizers
# take the place of a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The hclk to clk direction is bounded and cut alike.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
