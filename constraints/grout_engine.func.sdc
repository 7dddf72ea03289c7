# =============================================================================
# grout_engine.func.sdc : release engine, functional mode
# =============================================================================

set_units -time ps -capacitance fF
source [file join [file dirname [info script]] grout_grade.sdc]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan enable and test mode are off in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] grout_engine.ports.sdc]
