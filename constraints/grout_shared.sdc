# =============================================================================
# grout_shared.sdc : derates, port loading and partition budgets
# =============================================================================

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way at
# every corner. -cell_delay widens their delay arcs (clock to read data):
# 0.90 early and 1.10 late. -cell_check widens their timing checks: the
# setup requirement of every macro input is taken late (1.10), and its hold
# requirement early, where a factor above 1 lengthens it (1.10), so both
# windows grow from the view's 50 ps to 55 ps. An early check factor below 1
# would shorten the hold window.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views]} {
        set_timing_derate -early 0.90 -cell_delay $views
        set_timing_derate -late  1.10 -cell_delay $views
        set_timing_derate -early 1.10 -cell_check $views
        set_timing_derate -late  1.10 -cell_check $views
    }
}

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
# Timing views are written with grout_timing_view set, because the view writer
# counts the clock port's driving cell into every arc and hides hold misses.
if {![info exists ::grout_timing_view] || !$::grout_timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Partition boundary budget
# -----------------------------------------------------------------------------
# Every partition port is a flop right behind its pin, and a boundary path
# runs flop to flop with only wire between. The budget is set at the faster
# grade (937.5 ps) and kept in absolute time at the slower one. Each side
# keeps 40% of that period (375 ps) for clock-to-output or pin-to-setup, and
# the remaining 187.5 ps covers the 32 ps uncertainty, the channel and the
# skew between partitions, so the outside share is 937.5 - 375 = 562.5 ps.
set boundary_max 562.5

# Each partition adds its own hold delay behind its pins. With 20 ps on both
# sides a boundary path tolerates 40 ps between the two partitions' mean clock
# arrivals: the 30 ps that the clock plan allows between two port registers,
# and the derate on the top's branches to the two clock pins. The flat timing
# checks the rest.
set boundary_min -20
