# =============================================================================
# grout_dir.shift.sdc : top level, scan shift mode
# =============================================================================

set_units -time ps -capacitance fF
source [file join [file dirname [info script]] grout_grade.sdc]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clock pins shift at 100 MHz. No chain mixes the two domains.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 32 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The chains shift with scan enable and test mode held high.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] grout_dir.ports.sdc]
