# ============================================================================
# grid.tcl : top power grid, M1 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Regions, channels and mesh
# ----------------------------------------------------------------------------

# The channels carry no M6 straps, because the store bus needs the M6 tracks
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}

# M5 and M7 both run north and south, so the M5 straps reach the mesh by
# stacked vias to M8
add_pdn_connect -grid core -layers {M5 M8}

# The stock via arrays break the kit's V8 spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Partition supply pins are their M6 straps, reached from the M7 straps above.
# The stock V6 arrays stand 34 nm apart where the deck wants 45.
define_pdn_grid -name partitions -voltage_domains CORE -macro -default \
    -orient {R0 MX MY R180} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
