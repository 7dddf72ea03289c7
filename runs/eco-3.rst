=====================================================================
eco-3: release 1.2 again in one make signoff, at the hand-off fix
=====================================================================

Commit 30507a2 changes how the hand-off timing views are timed (run
handoff-6) and nothing that the layout flow or the sign-off command
reads. To have one commit on which ``make signoff``, ``make release``
and ``make handoff`` all pass, the whole of release 1.2 was built and
judged again on a fresh clone of that commit with an empty build
folder::

    git clone ... && cd grout-dir && ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_FLAGS=--record

Result
======

The command ended with exit 0 after 104.9 minutes (wall clock; a CI run
of a later commit shared the machine for 28 of them)::

    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grout_dir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks passed          (base assembly, build/checks/final)
    own checks passed          (changed assembly, build/checks/eco)

The recorded figures (runs/signoff.csv) came out unchanged, and the final
DEF of every level, the changed top's included, is byte for byte that of
run eco-2. Frozen check of grout_dir_eco::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, base_layers 0 changes, clock_tree 0 changes
    cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0)

Mutants of the patched design: 27 of 30 caught, 18 of 20 in control.
Flat timing of both assemblies, as in eco-2:

====== ====== ============ ============
check  corner base         changed
====== ====== ============ ============
setup  SS     +36.9 ps     +36.9 ps
hold   SS     +37.0 ps     +37.0 ps
hold   FF     +12.8 ps     +12.8 ps
====== ====== ============ ============

Scan shift passed on all 16 chains of each assembly, and flat clock,
insertion delay, skew and the other own targets passed in both modes at
SS and FF. The release bars on this build are run release-5, and the
hand-off views run handoff-7.

Not run: the protocol models (``make model``, outside ``make signoff``)
and the four-state reset checks, which CI runs.
