===================================================
handoff-3: hand-off views of release 1.1
===================================================

``make handoff`` ran on the clean checkout of commit 7e9c490 right after
``make signoff`` (runs route-7 and checks-7). It wrote the 11 views of
each level into ``build/handoff/LEVEL/`` and the view check passed::

    grout_bank     11 views whole
    grout_engine   11 views whole
    grout_dir      11 views whole
    VIEWS PASS: build/handoff

The read-back of the top's abstract against flat timing failed, so
``make handoff`` ended with exit 2 after 66 s::

    MISS slow ahb_hrdata[16] hold_register: abstract 15.3 ps pessimistic
    ...
    MISS slow ahb_hrdata[31] hold_register: abstract 12.3 ps pessimistic
    READBACK FAIL: 11 misses

Every other arc of the 3,480 agreed within the limits of 5 ps optimistic
and 10 ps pessimistic; away from the AHB read data, within 2.1 ps. The table gives the range of
abstract less flat slack over the judged arcs of the north edge, where the
misses are.

====== ======= ================ ===== ===============
corner check   arcs             flat  most pessimistic
====== ======= ================ ===== ===============
SS     hold    34 AHB outputs   360.0 -15.3 ps (ahb_hrdata[30])
FF     hold    34 AHB outputs   190.8 -7.4 ps (ahb_hrdata[17])
====== ======= ================ ===== ===============

The 11 misses are among the 16 hold arcs at SS from hclk to
``ahb_hrdata[31:16]``, whose
read data passes an AND chain behind ``u_ahb_regs.phase``. Their slack is
about 480 ps in both models, so the abstract is safe for them, but not
within the limit. From the hclk pin to ``ahb_hrdata[16]`` at SS, the
abstract's arc is 472.4 ps. A session that times the top alone, as the
view writer does, gives 479.1 ps (the tree reaches the flip-flop at 127.7
ps), and flat timing gives 488.2 ps (136.8 ps at the flip-flop). The data
path after the flip-flop is 351 ps in both sessions. ``ahb_hrdata[0]``, on
another leaf of the same tree, agrees exactly. Release 1.0 agreed on the same ports
(465.6 ps in both, run handoff-2). The cause of the differences was
not found in this run, and the miss stands in signoff/pending as
handoff_readback.

Not compared, as in run handoff-2: the reset pins' arcs, the TT views,
minimum-period and pulse-width arcs, the LEF geometry and shift-mode
timing. The partitions' own views were not read back against flat timing.
