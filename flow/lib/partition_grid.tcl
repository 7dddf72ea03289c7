# ============================================================================
# partition_grid.tcl : partition power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top reaches from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The register file draws its current through M4 bars 8.4 um long, which the
# core's 5.4 um pitch crosses once, so M5 straps run over it at 1.08 um. They
# start 1 um in, clear of the pins on its west edge.
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

# Other macro supply pins are M4 bars, crossed by the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
