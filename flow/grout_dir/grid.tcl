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

# The channels carry no M6 straps, because the store bus needs the M6 tracks.
# The M7 straps stand at the partitions' own M6 pitch, because a bank's
# 34 mW enters through the M6 to M7 vias, and at 10.8 um the drop to the
# banks was 2.14% against the top's 2% share.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}

# M5 and M7 both run north and south, so the M5 straps reach the mesh by
# stacked vias to M8. The V6 cuts of the stack need the wider pitch of the
# partition vias, and six rows keep its M6 landing under M6's 0.64 um
# maximum width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

# The stock via arrays break the kit's V8 spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Partition supply pins are their M6 straps, reached from the M7 straps above.
# The stock V6 arrays stand 34 nm apart where the deck wants 45. The halo
# keeps the top's M5 straps and their stacked vias 1 um clear of the
# partition edges, where an M6 landing beside an engine pin had left a
# spacing violation that no reroute cleared.
define_pdn_grid -name partitions -voltage_domains CORE -macro -default \
    -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
