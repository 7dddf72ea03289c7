# ============================================================================
# setup.tcl : top level settings
# ============================================================================

# Placed partitions: abstract and slow timing view of each
foreach abstract $::env(ABSTRACTS) {
    read_partition $abstract
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set side_strip  1.8
# Channels of 44 rows stay under 12 um after the partitions snap to tracks
set top_channel 11.88
set macro_halo  1.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layers_ns {M5 M7}
set pin_layers_we {M4 M6}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 5 are the engine's own, wired to the ports in the RTL. The
# nine clk chains take the two chains of each bank as segments, entered at
# the bank's scan_in pin and left at its scan_out pin. A segment counts with
# the bank's flops per chain when lengths are balanced.
set scan_domains  {clk {6 7 8 9 10 11 12 13 14} hclk {15}}
set scan_segments {grout_bank {366 366}}

# Scan links keep the flops behind one clock gate together, as in the
# engine, because a link between two gated branches needs hold cells far
# more often than a link inside one (design specification, section 10)
set scan_order clock

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.55
set channel_density 25

# Spare clusters of 2.74 um2 each, 2% of the final cell area
set spare_clusters  30

# ----------------------------------------------------------------------------
# Routing repair and fill
# ----------------------------------------------------------------------------

set route_adjustment 0.25

# Setup and hold margins in ps, slew and load margin in percent. Routing
# takes a few ps of hold from the repaired paths, and flat timing reads hold
# inside a block a few ps worse than the block alone. A margin of 8 ps left
# 5.8 to 8.9 ps at FF, so 16 ps is asked. Unlike the partitions, the top
# keeps over 10 ps without a second round on the extracted wires, which
# would add about 2,000 hold cells for 44 endpoints.
set setup_margin 10
set hold_margin  16
set slew_margin  10

# SLVT cells go back to LVT on the extracted wires wherever the setup slack
# through them stays at this figure in ps, which keeps the top's paths well
# above the 40 ps that the flat assembly must keep at 1066.7 MHz.
set lvt_margin 60

# Setup repair at placement, with ideal clocks. Long top wires to and from
# the store pipe missed by up to 260 ps without it (run classes-1). The
# whole repair runs, since a repair limited to a few cells a step gave up at
# -168 ps.
set place_setup_repair 1

# Decap cells fill the wide gaps and keep the filler count down. One set per
# flavor, since each gap takes the implant of its neighbours.
set filler_cells {}
foreach flavor {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend filler_cells DECAPx${size}_ASAP7_75t_$flavor
    }
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
