=========================================================
place-2: the top's admission loop crossed the engine twice
=========================================================

After the egress buffers stopped registering the packet bits that the
engine holds constant (101 endpoints without a timing arc, which had
stopped global placement with FLW-0021), the top's placed timing missed
by more than the 53 ps allowed::

    -105.4 slack (VIOLATED)   u_epoch_table.admit_enable_q$_DFF_P_/D

The top's own cells sit in two regions, west and east of the engine. The
engine takes rel_ on its west edge but drives epoch_free and
epoch_context_free from its east edge, so the placer put the epoch state
east and the admission register, the release queue and the summary west.
The next-state logic took the admission in deep, and the loop crossed the
engine and back in one cycle, about fifteen of its cells wire buffers.

Every next state of the epoch table is now computed from registers twice,
with and without an admission, and the admission only selects at each
flop. The summary clear and the release register take their own copies of
the bind and admission flags. Behaviour is unchanged (bench 16 of 16 runs,
release latency 17 cycles; an equivalence proof of the old and new module
closed 554 of 554 points).

The following table gives the top's timing at SS before and after.

==================== ============== ==============
stage                before         after
==================== ============== ==============
global placement     -0.160 / -56.7 +0.025 / 0
detailed placement   -0.105 / -1.21 +0.037 / 0
clock tree           not run        +0.073 / 0
==================== ============== ==============

Figures are WNS / TNS in ns with estimated wires. The worst path left was
a bank's scan output to the top's scan_out pin at +37 ps.
