# =============================================================================
# grout_grade.sdc : clk period of the speed grade
# =============================================================================

# The grade is chosen by whoever reads the constraints, as CLK_PERIOD in ps
# (a Tcl variable, else the environment): 1066.6 for the 937.5 MHz grade and
# 937.5 for the 1066.7 MHz grade. Port and partition budgets are absolute
# and the same at both grades. A missing value stops the read rather than
# falling back to either grade.
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    error "CLK_PERIOD is not set: give the clk period of the speed grade in ps"
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
    error "CLK_PERIOD '$clk_period' is not a period in ps"
}
