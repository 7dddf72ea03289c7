# =============================================================================
# grout_bank.ports.sdc : bank partition port budgets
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
# Steering from the top: marks, registrations, epoch closes
# -----------------------------------------------------------------------------
set steering_inputs [get_ports -filter "direction == input" {mark_* reg_* close_*}]
set_input_delay  {*}$clk_mean -max $boundary_max $steering_inputs
set_input_delay  {*}$clk_mean -min $boundary_min $steering_inputs

set steering_outputs [get_ports {reg_credit sts_ready}]
set_output_delay {*}$clk_mean -max $boundary_max $steering_outputs
set_output_delay {*}$clk_mean -min $boundary_min $steering_outputs

# -----------------------------------------------------------------------------
# Engine: dirty-word walk and sharer operations
# -----------------------------------------------------------------------------
set walk_inputs [get_ports -filter "direction == input" {walk_* sreq_*}]
set_input_delay  {*}$clk_mean -max $boundary_max $walk_inputs
set_input_delay  {*}$clk_mean -min $boundary_min $walk_inputs

set walk_outputs [get_ports {dirty_* sreq_credit sresp_*}]
set_output_delay {*}$clk_mean -max $boundary_max $walk_outputs
set_output_delay {*}$clk_mean -min $boundary_min $walk_outputs
