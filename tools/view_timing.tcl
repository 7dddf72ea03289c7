# ============================================================================
# view_timing.tcl : laypnr's timer settings for hand-off timing views
# ============================================================================

# laypnr times inputs of a gate that carry one signal as switching together
# by default, and its view writer applies this on paths where its own timer
# does not (15 ps at the top's AHB read-data hold arcs). The views are read
# by timers that take a gate's inputs one at a time, as the sign-off timer
# does, so the views and their read-back are timed that way.
set_joint_inputs 0
