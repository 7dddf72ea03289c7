# ============================================================================
# keepouts.tcl : placement keep-outs around macros
# ============================================================================

# Hard blockages cover every macro and its halo, so that global placement
# keeps the halo free as well as the rows that tapcell cuts there.
proc add_macro_keepouts {halo} {
    set block [ord::get_db_block]
    set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {max([$box xMin] - $margin, [$core xMin])}] \
            [expr {max([$box yMin] - $margin, [$core yMin])}] \
            [expr {min([$box xMax] + $margin, [$core xMax])}] \
            [expr {min([$box yMax] + $margin, [$core yMax])}]
    }
}

# Partial blockages steer global placement only. The legalizer counts the
# taps under them as faults, so they go before detailed placement.
proc remove_partial_blockages {} {
    set block [ord::get_db_block]
    set removed 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    return $removed
}
