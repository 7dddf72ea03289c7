# ============================================================================
# floorplan.tcl : bank outline, macros, pins and grid
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The two macro pairs with their merge channels set the core width. The
# height holds the scan netlist and the macros at the starting utilization,
# and at least the macro row with the dirty macro below it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set sharer_width  16.72
set sharer_height 84.0
set dirty_height  28.0
set site_width    0.054
set site_height   0.27

set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set pairs_width  [expr {4 * $sharer_width + 2 * $merge_channel + 2.0}]
set least_height [expr {$sharer_height + $dirty_height + 4 * $macro_halo}]

set core_width  [expr {ceil($pairs_width / $site_width) * $site_width}]
set core_height [expr {max($core_area / $core_width, $least_height)}]
set core_height [expr {ceil($core_height / $site_height) * $site_height}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

utl::info FLW 30 [format "bank: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# ----------------------------------------------------------------------------
# Sharer macros
# ----------------------------------------------------------------------------

# Two facing pairs along the north edge. The west macro of each pair is
# mirrored so that both pin edges face the merge channel between them.
set sharer_macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    lappend sharer_macros [get_full_name $cell]
}
set sharer_macros [lsort -dictionary $sharer_macros]

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Macro origins snap to the M4 pin pitch, so round down to stay in the core
set sharer_y [expr {floor(($core_top - $sharer_height) / 0.048) * 0.048}]
set pair_width [expr {2 * $sharer_width + $merge_channel}]

set sharer_slots [list \
    [list $core_left                                            MY] \
    [list [expr {$core_left + $sharer_width + $merge_channel}]  R0] \
    [list [expr {$core_right - $pair_width}]                    MY] \
    [list [expr {$core_right - $sharer_width}]                  R0]]

foreach name $sharer_macros slot $sharer_slots {
    place_macro -macro_name $name \
        -location [list [lindex $slot 0] $sharer_y] \
        -orientation [lindex $slot 1]
}

# ----------------------------------------------------------------------------
# Dirty macro
# ----------------------------------------------------------------------------

# Beside the ports at the middle of the south edge, pins facing west
set dirty_macro [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set dirty_x [expr {floor(($core_left + $core_right) / 2.0)}]
place_macro -macro_name [get_full_name $dirty_macro] \
    -location [list $dirty_x $core_bottom] \
    -orientation R0

add_macro_keepouts $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port is on the south edge, which faces the engine. Mirrored copies
# bring the east end of that edge next to the die's centre line, where the
# engine meets the bank, so the engine's groups take the east end and the
# top's groups the rest.
set edge_left   [expr {$core_left + 2.0}]
set edge_right  [expr {$core_right - 2.0}]
set engine_side [expr {$edge_right - $engine_span}]

place_pin_group {scan_* rst_n mark_* reg_* close_* sts_ready} $pin_layers south $edge_left [expr {$engine_side - 4.0}]
place_pin_group {clk} $pin_layers south [expr {$engine_side - 3.0}] [expr {$engine_side - 1.0}]
place_pin_group {walk_* dirty_* sreq_* sresp_*} $pin_layers south $engine_side $edge_right

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/lib/partition_grid.tcl

# The core's straps stop at the macro halos, so the rails of the rows beside
# the dirty macro end up to one strap pitch past their last via. A clock gate
# at such a row end dropped 7.6 mV of VSS at 1066.7 MHz, so those row ends
# stay free of cells, up to the end caps at the halo.
set strap_pitch 5.4
set block [ord::get_db_block]
set pitch_units [expr {round($strap_pitch * [$block getDbUnitsPerMicron])}]
set dirty_box [[$block findInst [get_full_name $dirty_macro]] getBBox]
set west_edge [$dirty_box xMin]
set east_edge [$dirty_box xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$dirty_box yMin] || [$box yMax] > [$dirty_box yMax]} {
        continue
    }
    if {[$box xMax] <= [$dirty_box xMin] && [$box xMax] > [$dirty_box xMin] - $pitch_units} {
        set west_edge [expr {min($west_edge, [$box xMin])}]
    }
    if {[$box xMin] >= [$dirty_box xMax] && [$box xMin] < [$dirty_box xMax] + $pitch_units} {
        set east_edge [expr {max($east_edge, [$box xMax])}]
    }
}
odb::dbBlockage_create $block [expr {$west_edge - $pitch_units}] [$dirty_box yMin] $west_edge [$dirty_box yMax]
odb::dbBlockage_create $block $east_edge [$dirty_box yMin] [expr {$east_edge + $pitch_units}] [$dirty_box yMax]
