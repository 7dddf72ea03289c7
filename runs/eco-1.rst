=====================================================================
eco-1: release 1.2, a metal-only change on the routed top
=====================================================================

Release 1.2 makes a store whose 32 byte enables are all low mark no line
(interface specification, sections 5.2 and 6.1). The frozen design of
release 1.1 is built unchanged, and the change is a script on its routed
top (eco/zero_enable_store/grout_dir.tcl, run by
flow/lib/run_metal_eco.tcl) with the RTL, model and testbench changes as
patches that make applies to a copy.

Runs
====

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
ea5a1a0 with an empty build folder. It built release 1.1's base exactly
as route-7 did (the same figures, so runs/signoff.csv did not change for
the three levels), applied the change, and judged all four
configurations::

    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grout_dir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks passed on the base assembly and failed on the changed one::

    FAULT grout_dir: chain 9 stops at net _06990_ after 416 flops
    ERROR: tb/scan/scan_shift_tb.sv:107: SCAN FAIL: 1 of 16 chains
    own checks failed: check-scan

S0's valid flop sits on scan chain 9, and its link to the next flop of
the chain passed a buffer of the valid's tree. The script had moved that
buffer behind the new AO22 with the rest of the marking side, so in shift
mode the chain carried the gated valid. The sign-off command does not
trace chains and passed; equivalence holds scan_en at 0. Commit 5919f83
keeps every scan input in the tree on the ungated valid, like the S1
stage, through a spare buffer. Its first try without the buffer put three
more loads on the valid's wire and left the change's paths at -28.2 ps.

On commit 5919f83, in the same build, ``make signoff-eco
SIGNOFF_FLAGS=--record`` rebuilt the change and judged it, and ``make
own-checks-eco`` ran the own checks on the changed assembly. The base
levels' runs above stand for that commit too, because 5919f83 changes
only the ECO script::

    SIGNOFF PASS grout_dir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SCAN PASS: 16 chains
    FLAT TIMING PASS
    own checks passed

Spare cells used
================

The change took 15 spares of two top clusters next to S0's valid flop
(build/eco/grout_dir/reports/eco.spares.txt). The distance is from the
point each was asked for: the valid flop for the AO22, buffer and
inverter, the AO22 for the OR4 trees, the tree's last OR4 for the flop.

======================= ============ ======= =====================================
spare                   cell         cluster use
======================= ============ ======= =====================================
spare_27_or4_0 to _3    OR4x1        27      enables 0 to 15, four at a time
spare_27_or4_4          OR4x1        27      OR of the low half
spare_27_flop_0         SDFHx1       27      enables_low register
spare_28_or4_0 to _3    OR4x1        28      enables 16 to 31, four at a time
spare_28_or4_4          OR4x1        28      OR of the high half
spare_28_flop_0         SDFHx1       28      enables_high register
spare_27_ao22_0         AO22x1       27      marking valid (its QN sense)
spare_27_buf_0          BUFx2        27      ungated valid to the scan link
spare_27_inv_0          INVx2        27      ungated valid to S1, in its sense
======================= ============ ======= =====================================

Cluster 28 lies 43 um from the valid flop, so the high half's OR tree
taps each enable's buffer chain where it passes nearest. Both spare flops
keep their clock, scan input and scan enable, so the chains are unchanged.

Rerouted nets
=============

The script rerouted 52 nets (build/eco/grout_dir/reports/eco.nets.txt):
the 13 new nets of the change (``eco_store_*``), two nets of the valid's
tree (``_06990_`` and ``_09139_``), the two spare flops' output nets
(``*_scan_net``, which gained the AO22's inputs), the two clusters' tie
nets, and 33 nets of the enables' buffer chains that gained an OR4 input.
Only
those nets' wires were destroyed; the router rebuilt them with no
violation and no antenna fault.

Timing of the change
====================

The change's paths (those through its nets) had the following slack in
the router's extraction (build/eco/grout_dir/reports/eco.*.rpt).

=========== ========= =========
check       SS        FF
=========== ========= =========
setup       +41.9 ps  +364.1 ps
hold        +187.2 ps +95.8 ps
=========== ========= =========

The worst path runs from the w_st_be pins through the high half's OR
tree into spare_28_flop_0. The sign-off run of the changed top read a
worst setup slack of +74.4 ps at SS over the whole top (+158.6 ps on the
base) and a worst hold slack of +12.8 ps at FF, the same as the base's,
whose path does not touch the change. Its drop is 1.69% VDD and 1.29% VSS,
and its power 155.8 mW. Flat timing of the changed assembly gave the
base's figures (setup +36.9 ps at SS, hold +12.8 ps at FF), and its skew
is 69.6 ps at SS and 49.0 ps at FF. The sign-off command counted 72
rerouted nets against the script's 52, because the router also rebuilt
neighbouring wires.

The patched design's bench passed with lines at 99.9% and branches at
99.1%, and mutants caught 27 of 30 and 17 of 20 in control (bars 85% and
70%). The new runs fail on the release 1.1 RTL and pass on the patched
one.

Frozen check
============

The [frozen] table of signoff/grout_dir_eco.toml starts at the routed
top of release 1.1 (build/grout_dir/final.def) and keeps ports, pins, pin
order, outline, placement, base layers and the clock tree::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=72

Not run
=======

``make signoff`` was not repeated whole on 5919f83: its base levels are
those of the run on ea5a1a0, whose inputs are unchanged. The four-state
check and the protocol models were not run on the patched RTL.
