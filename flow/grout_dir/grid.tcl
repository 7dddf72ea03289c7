# ============================================================================
# grid.tcl : top power grid and bump landings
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
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0

# Beside the engine the M5 straps carry the regions' current up to the mesh,
# and in the store phase M5 spans of 21.6 um between stacked vias held most
# of the drop at the east edge. A second M8 set halfway between the first
# halves those spans in the engine row alone. The first set leaves both
# channels clear, so no new stacked via enters the store bus's M6 tracks.
set engine_box  [[$block findInst u_engine] getBBox]
set row_low     [expr {[$engine_box yMin] / double($dbu)}]
set row_high    [expr {[$engine_box yMax] / double($dbu)}]
set half_offset [expr {14.8 + 21.6 * ceil(($row_low - 14.8) / 21.6)}]
set half_count  [expr {int(($row_high - 3.4 - $half_offset) / 21.6) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 \
    -offset [format %.3f $half_offset] -number_of_straps $half_count

# The rows of the east side strips beside the east banks end past the last
# M5 strap of the regular set, and the strips lie under no M8 strap, so the
# pair that pdngen leaves there ended at the engine row and fed the strips
# from their far ends alone. This pair runs along the east edge over the
# whole height, on the same tracks, so that it meets the M8 straps of the
# engine row and of the channels.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 \
    -offset 225.516 -number_of_straps 1

# M9 repeats eight times in a bump pitch, placed so that every pad lands on
# three straps of its own rail. At one 1.6 um strap a rail every 21.6 um some
# pads had no strap of their rail below them.
source $flow_dir/grout_dir/bumps.tcl
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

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

# Over the partitions M8 runs at the M7 pitch, because the M7 spans between
# M8 straps 21.6 um apart held most of the drop to the banks
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ----------------------------------------------------------------------------
# Bump landings
# ----------------------------------------------------------------------------

set m9  [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]

# The M9 straps are cut back to the die, because pdngen runs them 9 nm past
# the north and south edges and the router flags that once they are no
# longer pins.
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
            if {[$sbox yMin] >= [$die yMin] && [$sbox yMax] <= [$die yMax]} continue
            set shape [$sbox getWireShapeType]
            set low   [expr {max([$sbox yMin], [$die yMin])}]
            set high  [expr {min([$sbox yMax], [$die yMax])}]
            set left  [$sbox xMin]
            set right [$sbox xMax]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $m9 $left $low $right $high $shape
        }
    }
}

# The supply pins are the M9 strap pieces under each pad of the net's own
# rail
set half [expr {round($bump_pad / 2.0 * $dbu)}]

foreach net_name $bump_rails parity {0 1} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }

    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }

    for {set column 0} {($bump_x0 + $column * $bump_pitch + $bump_pad / 2.0) * $dbu <= [$die xMax]} {incr column} {
        for {set row 0} {($bump_y0 + $row * $bump_pitch + $bump_pad / 2.0) * $dbu <= [$die yMax]} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set x [expr {round(($bump_x0 + $column * $bump_pitch) * $dbu)}]
            set y [expr {round(($bump_y0 + $row * $bump_pitch) * $dbu)}]
            set bpin [odb::dbBPin_create $bterm]
            set landings 0
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                set left  [expr {max($x1, $x - $half)}]
                set right [expr {min($x2, $x + $half)}]
                set low   [expr {max($y1, $y - $half)}]
                set high  [expr {min($y2, $y + $half)}]
                if {$left < $right && $low < $high} {
                    odb::dbBox_create $bpin $m9 $left $low $right $high
                    incr landings
                }
            }
            $bpin setPlacementStatus FIRM
            if {$landings != $bump_landings} {
                utl::error FLW 50 "$net_name bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lands on $landings M9 straps, not $bump_landings"
            }
        }
    }
}
