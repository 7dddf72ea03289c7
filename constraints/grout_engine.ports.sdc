# =============================================================================
# grout_engine.ports.sdc : release engine port budgets
# =============================================================================

source [file join [file dirname [info script]] grout_shared.sdc]
source /opt/signoff/sdc.tcl

set clk_mean [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Reset and scan chains
# -----------------------------------------------------------------------------
set control_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay  {*}$clk_mean -max $boundary_max $control_inputs
set_input_delay  {*}$clk_mean -min $boundary_min $control_inputs
set_output_delay {*}$clk_mean -max $boundary_max [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min $boundary_min [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Top: admissions, acknowledgments, configuration copy
# -----------------------------------------------------------------------------
set request_inputs [get_ports {rel_* ack0_* ack1_* cfg_*}]
set_input_delay  {*}$clk_mean -max $boundary_max $request_inputs
set_input_delay  {*}$clk_mean -min $boundary_min $request_inputs

set status_outputs [get_ports {epoch_* sts_*}]
set_output_delay {*}$clk_mean -max $boundary_max $status_outputs
set_output_delay {*}$clk_mean -min $boundary_min $status_outputs

# -----------------------------------------------------------------------------
# Top: packet streams and completions
# -----------------------------------------------------------------------------
set packet_credits [get_ports {pk0_credit pk1_credit cpl_credit}]
set_input_delay  {*}$clk_mean -max $boundary_max $packet_credits
set_input_delay  {*}$clk_mean -min $boundary_min $packet_credits

set packet_outputs [get_ports {pk0_valid pk0_data* pk1_valid pk1_data* cpl_valid cpl_data*}]
set_output_delay {*}$clk_mean -max $boundary_max $packet_outputs
set_output_delay {*}$clk_mean -min $boundary_min $packet_outputs

# -----------------------------------------------------------------------------
# Banks: dirty-word walk and sharer operations
# -----------------------------------------------------------------------------
set bank_inputs [get_ports -filter "direction == input" {b*_dirty_* b*_sreq_* b*_sresp_*}]
set_input_delay  {*}$clk_mean -max $boundary_max $bank_inputs
set_input_delay  {*}$clk_mean -min $boundary_min $bank_inputs

set bank_outputs [get_ports -filter "direction == output" {b*_walk_* b*_sreq_*}]
set_output_delay {*}$clk_mean -max $boundary_max $bank_outputs
set_output_delay {*}$clk_mean -min $boundary_min $bank_outputs
