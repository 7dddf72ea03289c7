# ============================================================================
# eco.tcl : hold repair on the extracted wires
# ============================================================================

recover_lvt $lvt_margin

# The repairs on global routes lose up to 7 ps of hold to the extracted
# wires and clock, mostly on the level's input ports. One round on the
# routed database brings every path back to the margin.
repair_timing -hold -hold_margin $hold_margin
