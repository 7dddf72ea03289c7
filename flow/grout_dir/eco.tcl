# ============================================================================
# eco.tcl : threshold recovery on the extracted wires
# ============================================================================

# No hold round here: one that mended only the 7 ends under 14 ps still
# added 1,348 hold buffers to the top
recover_lvt $lvt_margin
