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

# Chains 0 to 9 run through the partitions and are joined in their RTL
set scan_domains {clk {10 11 12 13 14} hclk {15}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.55
set channel_density 25
