# ============================================================================
# floorplan.tcl : top outline, partitions, pins and grid
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two banks side by side north and south, the engine row between them, with
# one channel between the banks of a row and one above and below the engine
# row. The banks meet the north and south die edges, and a narrow strip at
# the west and east edges of the bank rows is the top's. The engine outline
# was made to give the die its 1.5 aspect ratio.
set db [ord::get_db]
set bank_master   [$db findMaster grout_bank]
set engine_master [$db findMaster grout_engine]
set bank_width    [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height   [expr {[$bank_master getHeight] / double($dbu)}]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

set die_width  [expr {2 * $bank_width + $top_channel + 2 * $side_strip}]
set die_height [expr {2 * $bank_height + 2 * $top_channel + $engine_height}]
set die_width  [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

utl::info FLW 30 [format "top: die %.2f x %.2f um, aspect %.3f" \
    $die_width $die_height [expr {$die_height / $die_width}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The bank copies are mirrored so that each one's engine groups, at the east
# end of its port edge, lie next to the die's centre line
set west_x   $side_strip
set east_x   [expr {$side_strip + $bank_width + $top_channel}]
set north_y  [expr {$die_height - $bank_height}]
set south_y  0.0
set engine_x [expr {($die_width - $engine_width) / 2.0}]
set engine_y [expr {$bank_height + $top_channel}]

place_macro -macro_name u_bank0  -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_bank1  -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_bank2  -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_bank3  -location [list $east_x $south_y] -orientation R180
place_macro -macro_name u_engine -location [list $engine_x $engine_y] -orientation R0

add_macro_keepouts $macro_halo

# The channels' horizontal tracks belong to the store bus and the steering
# that cross them, so the placer may fill them only partly
set channels [list \
    [list 0 $bank_height $die_width $engine_y] \
    [list 0 [expr {$north_y - $top_channel}] $die_width $north_y] \
    [list [expr {$side_strip + $bank_width}] 0 $east_x $bank_height] \
    [list [expr {$side_strip + $bank_width}] $north_y $east_x $die_height]]
foreach box $channels {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity $channel_density
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins keep to the engine row and the store channel, where the
# top owns the die edge. The clock enters in the store channel, where its
# trunk runs to the centre.
set row_bottom [expr {$bank_height + $top_channel}]
set store_top  [expr {$die_height - $bank_height}]
set store_mid  [expr {$store_top - $top_channel / 2.0}]

place_pin_group {w_ln*}      $pin_layers_we west $row_bottom [expr {$row_bottom + 22.0}]
place_pin_group {w_st_*}     $pin_layers_we west [expr {$row_bottom + 22.0}] [expr {$store_mid - 1.0}]
place_pin_group {clk rst_n}  $pin_layers_we west [expr {$store_mid - 1.0}] [expr {$store_mid + 1.0}]

place_pin_group {e_pk*}      $pin_layers_we east $row_bottom [expr {$row_bottom + 22.0}]
place_pin_group {e_st_*}     $pin_layers_we east [expr {$row_bottom + 22.0}] $store_top

# AHB and scan enter through the channel between the north banks
set channel_west [expr {$side_strip + $bank_width + $macro_halo}]
set channel_east [expr {$side_strip + $bank_width + $top_channel - $macro_halo}]
set channel_mid  [expr {($channel_west + $channel_east) / 2.0}]

place_pin_group {scan_*}               $pin_layers_ns north $channel_west $channel_mid
place_pin_group {ahb_* hclk hresetn}   $pin_layers_ns north $channel_mid $channel_east

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/grout_dir/grid.tcl
