# ============================================================================
# floorplan.tcl : engine outline, pins and grid
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The engine fills the height of the top's engine row: the top is 1.5 times
# taller than wide, two banks wide with a channel and a strip at each side,
# and two banks high with a channel above and below the engine. Its width
# then follows from the scan netlist area at the starting utilization.
set bank_def [open $::env(BANK_DEF)]
while {[gets $bank_def line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        break
    }
}
close $bank_def
set bank_width  [expr {($x1 - $x0) / double($dbu)}]
set bank_height [expr {($y1 - $y0) / double($dbu)}]

set top_width  [expr {2 * $bank_width + $top_channel + 2 * $top_side_strip}]
set top_height [expr {$top_aspect * $top_width}]
set die_height [expr {$top_height - 2 * $bank_height - 2 * $top_channel}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set site_width  0.054
set site_height 0.27
set core_height [expr {floor(($die_height - 2 * $core_margin) / $site_height) * $site_height}]
set core_width  [expr {ceil($cell_area / $utilization / $core_height / $site_width) * $site_width}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [expr {$core_width + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

utl::info FLW 30 [format "engine: cells %.1f um2, core %.2f x %.2f um, top %.2f x %.2f um" \
    $cell_area $core_width $core_height $top_width $top_height]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each bank group faces its bank: banks 0 and 1 lie north, 2 and 3 south.
# A group spans the same stretch of the die as the bank's own engine pins,
# cut to this half of the engine's edge. Banks 1 and 3 are mirrored west to
# east in the top, so their groups run in reverse and each wire crosses the
# channel straight. Releases, acknowledgments and configuration come from
# the west, packets, completions, epoch frees and status leave to the east.
set bank_span [def_pin_span $::env(BANK_DEF) {walk_* dirty_* sreq_* sresp_*}]
set engine_x  [expr {($top_width - $die_width) / 2.0}]
set west_bank_x $top_side_strip
set east_bank_x [expr {$top_side_strip + $bank_width + $top_channel}]

set low       [expr {$core_margin + 1.0}]
set west_half [expr {$die_width / 2.0 - 1.0}]
set east_half [expr {$die_width / 2.0 + 1.0}]
set high_x    [expr {$die_width - $core_margin - 1.0}]
set high_y    [expr {$die_height - $core_margin - 1.0}]

set west_from [expr {max($low, $west_bank_x + [lindex $bank_span 0] - $engine_x)}]
set west_to   [expr {min($west_half, $west_bank_x + [lindex $bank_span 1] - $engine_x)}]
set east_from [expr {max($east_half, $east_bank_x + $bank_width - [lindex $bank_span 1] - $engine_x)}]
set east_to   [expr {min($high_x, $east_bank_x + $bank_width - [lindex $bank_span 0] - $engine_x)}]

place_pin_group {b0_*} $pin_layers_ns north $west_from $west_to
place_pin_group {b1_*} $pin_layers_ns north $east_from $east_to reversed
place_pin_group {b2_*} $pin_layers_ns south $west_from $west_to
place_pin_group {b3_*} $pin_layers_ns south $east_from $east_to reversed

place_pin_group {rel_* ack* cfg_* clk rst_n scan_*} $pin_layers_we west $low $high_y
place_pin_group {pk0_* pk1_* cpl_* epoch_* sts_*} $pin_layers_we east $low $high_y

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/lib/partition_grid.tcl
