# =============================================================================
# grout_engine.shift.sdc : release engine, scan shift mode
# =============================================================================

set_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The chains shift with scan enable and test mode held high.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] grout_engine.ports.sdc]
