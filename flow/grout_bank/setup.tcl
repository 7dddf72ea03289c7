# ============================================================================
# setup.tcl : bank partition settings
# ============================================================================

read_macro fakeram_256x128
read_macro fakeregfile_64x64

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization   0.54
set core_margin   2.16
set macro_halo    1.0
set merge_channel 16.0

# The engine, about 106 um wide at the die centre, overlaps each bank by
# 47 um, and the engine groups keep inside that
set engine_span   44.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layers    M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_domains  {clk {0 1}}
set scan_segments {}

# Scan links follow a snake of 5 um bands. Ordered by clock gate first, the
# bank's chains took 1.9 um2 more hold cells in a trial, since its gated
# groups are small.
set scan_order snake

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives every clock gate the SLVT flavor, and the bank's
# LVT gates meet their enables at 937.5 ps, so SLVT gates are barred
lappend dont_use_cells ICG*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60

# Spare clusters of 2.74 um2 each, 2% of the final cell area
set spare_clusters 4

# ----------------------------------------------------------------------------
# Routing repair and fill
# ----------------------------------------------------------------------------

set route_adjustment 0.25

# Setup and hold margins in ps, slew and load margin in percent. Routing
# takes a few ps of hold from the repaired paths, and flat timing reads hold
# inside a block a few ps worse than the block alone. A margin of 8 ps left
# 5.8 to 8.9 ps at FF, so 16 ps is asked, on global routes and again in the
# ECO stage on the extracted wires.
set setup_margin 10
set hold_margin  16
set slew_margin  10

# SLVT cells go back to LVT on the extracted wires wherever the setup slack
# through them stays at this figure in ps, in the router's timer at
# 1066.7 MHz.
set lvt_margin 30

# Setup repair at placement, with ideal clocks. Every path of the partition
# met there without it (run classes-1), so it is left out. Even a repair
# that found nothing to mend turned 144 of the engine's cells to the other
# orientation, and its routed slack then fell from 15.8 to 2.6 ps in the
# router's timer.
set place_setup_repair 0

# Decap cells fill the wide gaps and keep the filler count down. One set per
# flavor, since each gap takes the implant of its neighbours.
set filler_cells {}
foreach flavor {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend filler_cells DECAPx${size}_ASAP7_75t_$flavor
    }
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
