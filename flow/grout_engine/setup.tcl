# ============================================================================
# setup.tcl : release engine partition settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization 0.54
set core_margin 2.16
set macro_halo  1.0

# The top's outline, which sets the engine height
set top_aspect     1.5
set top_side_strip 1.8
# Channels of 44 rows stay under 12 um after the partitions snap to tracks
set top_channel    11.88

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layers_ns M5
set pin_layers_we {M4 M6}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Six chains hold the engine's flops at about the length of the top's
# chains, which carry the bank chains
set scan_domains  {clk {0 1 2 3 4 5}}
set scan_segments {}

# Scan links keep the flops behind one clock gate together. In a trial with
# the snake alone, 3,756 of the engine's 6,133 links joined flops behind
# different gates and carried 2,388 of its 2,437 scan hold cells.
set scan_order clock

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60

# Spare clusters of 2.74 um2 each, 2% of the final cell area
set spare_clusters 39

# ----------------------------------------------------------------------------
# Routing repair and fill
# ----------------------------------------------------------------------------

set route_adjustment 0.25

# Setup and hold margins in ps, slew and load margin in percent. Routing
# takes a few ps of hold from the repaired paths, and flat timing reads hold
# inside a block a few ps worse than the block alone. A margin of 8 ps left
# 5.8 to 8.9 ps at FF, so 16 ps is asked, on global routes and again in the
# ECO stage on the extracted wires. Setup repair aims at 45 ps, because the
# flat assembly must keep 40 ps at 1066.7 MHz on the engine's own paths,
# such as the acknowledgment counters, which came out at 25 ps with 10.
set setup_margin 45
set hold_margin  16
set slew_margin  10

# SLVT cells go back to LVT on the extracted wires wherever the setup slack
# through them stays at the setup repair's aim.
set lvt_margin 45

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
