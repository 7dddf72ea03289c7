# ============================================================================
# floorplan.tcl : top outline, partitions, pins and grid
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two banks side by side north and south, the engine between them, with one
# channel between the banks of a row and one above and below the engine. The
# engine outline was made to give the die its 1.5 aspect ratio.
set db [ord::get_db]
set bank_master   [$db findMaster grout_bank]
set engine_master [$db findMaster grout_engine]
set bank_width    [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height   [expr {[$bank_master getHeight] / double($dbu)}]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

set die_width  [expr {2 * $bank_width + $top_channel + 2 * $top_margin}]
set die_height [expr {2 * $bank_height + 2 * $top_channel + $engine_height + 2 * $top_margin}]
set die_width  [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

utl::info FLW 30 [format "top: die %.2f x %.2f um, aspect %.3f" \
    $die_width $die_height [expr {$die_height / $die_width}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# South banks are mirrored, so that every bank has its ports toward the engine
set west_x   $top_margin
set east_x   [expr {$top_margin + $bank_width + $top_channel}]
set north_y  [expr {$die_height - $top_margin - $bank_height}]
set south_y  $top_margin
set engine_x [expr {($die_width - $engine_width) / 2.0}]
set engine_y [expr {$top_margin + $bank_height + $top_channel}]

place_macro -macro_name u_bank0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_bank1 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_bank2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_bank3 -location [list $east_x $south_y] -orientation MX
place_macro -macro_name u_engine -location [list $engine_x $engine_y] -orientation R0

add_macro_keepouts $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The wide west and east channels are centred on the store channel, which
# runs between the engine and the north banks. The clock enters at the
# height of the die centre, toward the root of its tree.
set store_y  [expr {$north_y - $top_channel / 2.0}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

place_pin_group {w_st_*} $pin_layer_we west [expr {$store_y - 10.0}] [expr {$store_y + 40.0}]
place_pin_group {w_ln*}  $pin_layer_we west [expr {$store_y - 30.0}] [expr {$store_y - 10.0}]
place_pin_group {clk rst_n} $pin_layer_we west [expr {$centre_y - 1.0}] [expr {$centre_y + 1.0}]

place_pin_group {e_st_*} $pin_layer_we east [expr {$store_y - 10.0}] [expr {$store_y + 40.0}]
place_pin_group {e_pk*}  $pin_layer_we east [expr {$store_y - 30.0}] [expr {$store_y - 10.0}]

place_pin_group {ahb_* hclk hresetn} $pin_layer_ns north [expr {$centre_x + 1.0}] [expr {$centre_x + 40.0}]
place_pin_group {scan_*} $pin_layer_ns north [expr {$centre_x - 40.0}] [expr {$centre_x - 1.0}]

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/grout_dir/grid.tcl
