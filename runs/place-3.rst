=====================================================================
place-3: setup repair at the top's placement, before the clock tree
=====================================================================

Run classes-1 found the top's placed timing at 0.9375 ns (setup at SS,
ideal clocks, scan flops, clock gates, OCV and uncertainty in) missing by
up to 259.6 ps, where the design specification plans about 5% of the
period (46.9 ps) before clock tree synthesis. The worst path ran from the
west input ``w_st_data[33]`` to the store pipe's S0 register through a
chain of seven BUFx2 and BUFx3 cells of about 100 ps each: the placement
stage repaired only slew, load and wire length, and left timing to the
clock stage. This run adds a setup repair (``repair_timing -setup`` with
the flow's 10 ps setup margin) to the detailed placement stage
(flow/lib/run_detail.tcl) and lays out every level again from the
route-8 build's netlists, in a build of its own with four threads a
stage.

Three trials
============

1. The repair at every level. The partitions met at placement already,
   and the repair said so ("no setup violations"), but it still resized
   cells for area and threshold voltage across the whole level: the
   engine's SLVT share at placement went from 10.1% to 7.5% and the bank's
   from 6.2% to 0%. That would have given both partitions new layouts.
2. The repair limited to steps that change a few cells at a time. The
   partitions' placed figures stayed those of route-8, but 144 engine
   cells were turned to the other orientation by the mirroring that
   follows, and the engine's routed setup slack in the router's timer fell
   from +15.8 to +2.6 ps. At the top this repair gave up at once ("target
   out of reach") and left -168.5 ps, on a store pipe to epoch table path
   of long wires, with a total negative slack of -4.68 ns against -0.91
   before.
3. The whole repair at the top alone, chosen by a setting in each level's
   setup (``place_setup_repair``). The partitions then keep the floorplan,
   placement and final DEFs of route-8 byte for byte, and the top's placed
   timing meets.

Trial 3 is commit 8e0e8cc.

The top's placed classes
========================

The top after detailed placement, in the router's timer
(``make path-classes`` with ``CLASS_STAGE=place_detail``), in ps of setup
slack at SS. All 175 start-to-end classes of the top met, none with a
failing endpoint; the partitions' classes are those of classes-1.

============================================ ========== ========== ==========
class (start to end)                         classes-1  place-3    place-3
                                             placed     placed     final
============================================ ========== ========== ==========
bank to engine, through the abstracts        +376.3     +376.3     +331.5
engine to bank, through the abstracts        +424.2     +424.2     +388.5
west store inputs to the store pipe          -259.6     +127.1     +100.8
store pipe to the steering                   -129.5     +139.2     +193.3
epoch table, inside                          -7.6       +210.8     +203.8
scan ports to the partitions                 -47.7      +55.1      +71.8
worst of the level                           -259.6     +55.1      +71.8
============================================ ========== ========== ==========

The final column is read on the final database with its extraction and
built clock tree, in the build of run route-9, whose final DEF of the top
is byte for byte that of this run (classes-1 read +92.7, +178.7 and +76.1
there for the store inputs, the epoch table and the scan ports).

The worst placed path is now ``scan_in[12]`` into bank 3's scan input,
through the bank's timing view. The placed cell area fell from 3,977.0 to
3,913.9 um2 and the placed SLVT share from 3.8% to 1.9%, since the repair
also sizes cells down where paths have room.

The top after routing
=====================

The top was then taken through the clock tree, routing and the final
views, and the sign-off command's timing and electrical checks ran on it
at both grades (``signoff run ... --only slack,electrical``, each in a
folder of its own), against the partitions' route-8 sign-off reports,
which stand since the partitions' layouts are unchanged.

========================= ============= =============
figure                    route-8       place-3
========================= ============= =============
setup SS, 1066.7 MHz      +74.7 ps      +64.8 ps
setup SS, 937.5 MHz       +203.8 ps     +193.9 ps
hold FF                   +14.0 ps      +12.4 ps
electrical                pass          pass
cells after routing       32,289        32,995
========================= ============= =============

Both timing checks and both electrical checks passed. The worst setup path
at 1066.7 MHz is again ``scan_in[12]`` into bank 3, and the worst hold
path at FF a scan shift path inside the top, from ``u_register_queue0``
to ``u_register_queue1`` (+12.4 ps, 2.4 ps over the specification's
+10 ps).

The power and IR checks at 1066.7 MHz (``--only power,ir``) passed too,
but in that build, which held only the partitions' report files from
route-8, the run counted 10.8 mW, about the top's own logic without the
partitions (route-8: 176.8 mW in all). Its drop of 1.77% of VDD is
therefore not the layout's figure; the run of record gives that.

Not run here: the other checks of the sign-off command, which the run of
record makes on a clean checkout.
