# =============================================================================
# grout_dir.func.sdc : top level, functional mode
# =============================================================================

set_units -time ps -capacitance fF
source [file join [file dirname [info script]] grout_grade.sdc]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 4000   [get_ports hclk]
set_clock_uncertainty -setup 32 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan enable and test mode are off in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] grout_dir.ports.sdc]
