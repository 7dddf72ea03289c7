=====================================
route-1: first routed bank, sign-off
=====================================

The bank was routed for the first time (M2 to M6, fillers ahead of the
detailed route) and given a whole sign-off run. The router left no
violation, and setup and hold passed in both modes at SS, TT and FF. Two
layout checks failed.

The static drop at the register file was over the partition's 1% share::

    fail drop/VDD: 1.2001 % (at most 1), 8.4 mV at u_dirty.u_sram.u_regfile (56.18, 16.08)
    fail drop/VSS: 1.0763 % (at most 1), 7.53 mV at u_dirty.u_sram.u_regfile (56.18, 16.08)

The register file is 8.36 um wide and its supply pins are M4 bars across
it. With the core's M5 straps at a 5.4 um pitch only one M5 strap of each
net crossed it, so its 1.5 mW came through one strap and six M5 to M6 vias.
A macro grid of its own now runs M5 straps over it at 1.08 um, starting
1 um in from the pin edge, and joins them to the M4 bars and to the core's
M6 straps. The sharer macros keep the stock macro grid.

Four inputs reached logic without a buffer::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: close_valid, mark_valid, reg_valid, sreq_valid

Detailed placement now starts with buffer_ports on every input and output.
Ports under case analysis are skipped there and scan_en keeps its repaired
tree.

The results before and after the two fixes are listed below (the second
column is a run of the ir, electrical, slack and routing checks only).

==================== ============ ============
figure               route-1      route-1b
==================== ============ ============
drop VDD             1.20%        0.49%
port buffers missing 4            0
setup slack (SS)     0.102 ns     0.119 ns
hold slack (FF)      0.0065 ns    0.0088 ns
router violations    0            0
==================== ============ ============

Still failing after route-1: mutants (60% caught, 85% needed), the unread
scan_mode input (structure), and the record check, which needs a recorded
run. DRC ran on 36 of 143 windows, as the sign-off command chooses. The SRAM
figures rest on typical-only views and are estimates.
