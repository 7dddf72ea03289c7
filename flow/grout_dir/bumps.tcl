# ============================================================================
# bumps.tcl : bump grid and pad landing of the top
# ============================================================================

# This file holds plain set lines alone, because scripts/bump_sources.py reads
# it as well as the power grid.

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# Positions run from the die's south-west corner to the pad centres. A bump
# is VDD where its column and row numbers add up to an even number and VSS
# where they are odd.
set bump_pitch    40.0
set bump_pad      16.0
set bump_x0       13.0
set bump_y0       9.4
set bump_rails    {VDD VSS}

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------

# The VDD strap of each pitch is centred at the offset, because the grid
# starts with power, and the VSS strap follows one spacing beyond it
set m9_width      1.5
set m9_spacing    1.0
set m9_pitch      5.0
set m9_offset     1.75

# ----------------------------------------------------------------------------
# Pad landing
# ----------------------------------------------------------------------------

# Straps of its own rail under each pad
set bump_landings 3

# IR feed points on each landing, along the strap from the pad centre
set bump_feeds    {-4.0 4.0}
