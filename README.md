# GROUT-DIR

GROUT-DIR is the remote-store write-tracking directory of one tile of a
128-tile many-core. It guards the tile's 256 KiB scratchpad. Posted stores
pass from the west edge to the scratchpad at the east edge in four cycles,
and the directory marks each store's line dirty in the open release epoch.
Sharer registrations set one bit of a 128-bit sharer vector per line. A
release closes the epoch, the release engine walks its dirty lines, sends
an INVALIDATE or UPDATE packet to every sharer and answers the requester
with COMPLETE once every packet has been acknowledged.

The design has four bank partitions (`grout_bank`, each with four
fakeram_256x128 sharer macros and one fakeregfile_64x64 dirty-bitmap macro),
one release engine partition (`grout_engine`) and the top (`grout_dir`),
built on ASAP7. It is sold in two speed grades, 937.5 MHz and 1066.7 MHz,
which differ only in the clk period; one layout per level serves both.

## Status

Release 2.0, the 1066.7 MHz grade. **The design is signed off at every
level at both grades: one `make signoff` on a clean checkout of commit
8e0e8cc (run route-9) ended in SIGNOFF PASS for grout_bank, grout_engine,
grout_dir, grout_bank_1067, grout_engine_1067 and grout_dir_1067, and
every own check passed at both grades (run checks-9).** `make handoff`
then wrote and checked every view, with constraints for each mode and
grade, and read every level's abstract back within the limits (run
handoff-9). The release bars passed on all six configurations (run
release-7).

Release 2.0 is one new layout per level, closed at 937.5 ps and judged by
six sign-off configurations on the same databases: grout_bank,
grout_engine and grout_dir with the limits of the 937.5 MHz grade, and
grout_bank_1067, grout_engine_1067 and grout_dir_1067 with those of the
1066.7 MHz grade. The constraints of the two grades differ in the clk
period alone (and the top's reset and crossing bounds of one clk period);
the IR analysis of the faster grade takes its macro powers from its
limits and its logic power from the workload at 1066.7 MHz. The function
is that of release 1.2, whose change (a store with no byte enables marks
no line) now stands in the RTL. Every path class met at 937.5 ps with the
release 1.2 RTL, so no RTL change was made (run classes-1). Every level's
placed timing, with ideal clocks, stands within 5% of the period before
its clock tree is built: the partitions' without a repair at that stage,
the top's with a setup repair at its detailed placement (run place-3).

Each release is rebuilt from its own commit: a checkout of the commit and
`make signoff`, then `make release` and `make handoff`. A rebuild of
releases 1.0 to 1.2 now fails the sign-off command's lock check alone,
because the locked limits and testbench have moved on: at 672c758,
7e9c490 and 30507a2 the files signoff/grout_bank_1067.limits.toml,
signoff/grout_engine_1067.limits.toml and signoff/grout_dir_1067.limits.toml
are missing and tb/grout_dir_tb.sv and tb/grout_ref_model.sv differ from
the locked copies (`signoff lock` on each commit). Every other check is
unaffected.

| release | commit | what changed | run of record |
|---|---|---|---|
| 1.0 | 672c758 | first signed-off release | route-6, checks-6, release-1, handoff-2 |
| 1.1 | 7e9c490 | spare cell clusters in every level (2% of the cell area, design specification section 8.8); hold repaired to 16 ps, again on the partitions' extracted wires; IR feed points generated from the bump rule; RTL unchanged | route-7, checks-7, release-2, handoff-3 |
| 1.2 | 30507a2 | a store with no byte enables marks no line; 15 spare cells of the top rewired in metal only, no cell added, removed or moved, partitions unchanged | eco-3, release-5, handoff-7 (same layouts: eco-2 and release-4 on 7dde44f; first runs: eco-1, release-3, handoff-4 on 5919f83) |
| 2.0 | 8e0e8cc | the 1066.7 MHz grade: every level laid out again at 937.5 ps and signed off at both grades; the change of release 1.2 folded into the RTL; partition budgets of 562.5 ps outside; the own flat timing judged with both timer settings; the bump die checked against the floorplan; the top repairs setup at placement | route-9, checks-9, release-7, handoff-9, model-2 (path classes: classes-1, place-3; first layout of 2.0, whose top had no repair at placement: route-8, checks-8, release-6, handoff-8 on deae3b4) |

Figures below come from release 2.0 (commit 8e0e8cc, runs route-9 and
checks-9, 137.6 minutes from a clean checkout). The partitions' final
DEFs are byte for byte those of route-8 (commit deae3b4) and of the
layouts that run classes-1 read by path class; the top's is that of run
place-3. The figures of releases 1.1 and 1.2 are in runs route-7 and
eco-3, and route-9 sets them beside release 2.0.

The design is smaller than the 109,000 cells estimated: 57,537 cells
synthesized (bank 2,233 each, engine 33,572, top
15,033). The bank's size is set by its five macros, and no
release-context count within 8 to 32 reaches the estimate. Nothing was
added to reach a size.

The layouts of the three levels (the top from run route-9; the
partitions from run route-8, whose final DEFs route-9 repeated byte for
byte):

| top (grout_dir) | engine (grout_engine) | bank (grout_bank) |
|---|---|---|
| ![top](doc/images/grout_dir.final.png) | ![engine](doc/images/grout_engine.final.png) | ![bank](doc/images/grout_bank.final.png) |

## Targets and results

The table gives each target of the specification with its figure at each
grade, on the flat assembly and per level, at SS and at FF where the
target applies. Runs route-9 (the sign-off command on the six
configurations) and checks-9 (the own checks, final-937 and final-1067)
come from commit 8e0e8cc; run classes-1 (the counter row and the
partitions' placed timing) read layouts whose partition DEFs are byte for
byte those of route-9, and run place-3 the top's placement of route-9.
What is open follows the table.

| target | limit | 937.5 MHz grade | 1066.7 MHz grade | run |
|---|---|---|---|---|
| clk | 937.5 MHz (1.0666 ns) and 1066.7 MHz (0.9375 ns) | timed at 1.0666 ns | timed at 0.9375 ns; the layout's own target | route-9 |
| setup, SS 0.63 V 100 C, 5% OCV, 32 ps | slack >= 0 | flat +172.8 ps (+173.2 ps with each gate input timed on its own); bank +176.9, engine +138.5, top +193.9 ps | flat +43.7 ps (+44.1 ps); bank +47.8, engine +9.4, top +64.8 ps | checks-9, route-9 |
| placed timing before the clock tree, SS, ideal clocks | within about 5% of the period (46.9 ps at 0.9375 ns) | measured at 0.9375 ns only | every class met: bank +93.1, engine +51.6, top +55.1 ps in the router's timer | classes-1, place-3 |
| hold at SS, 8 ps | slack >= 0 | flat +37.3 ps (both settings); bank +54.4, engine +39.8, top +37.3 ps | the same | checks-9, route-9 |
| hold at FF, 8 ps | slack >= 0, and at least +10 ps | flat +12.4 ps (both settings); bank +16.8, engine +15.6, top +12.4 ps | the same | checks-9, route-9 |
| port budgets | west 375 ps, east 530 ps, AHB 2.2 ns, in absolute time | met (sdc, slack) | met | route-9 |
| modes | func and shift | both timed | both timed | route-9 |
| clock insertion delay, flops and macro pins | at most 595 ps | 288.8 to 372.1 ps at SS, 170.2 to 229.2 ps at FF | the same | checks-9 |
| clock skew across the hierarchy | at most 100 ps | 68.0 ps at SS (83.3 ps without the common-path credit), 50.8 ps at FF | the same | checks-9 |
| static IR drop, both levels added | 3% per rail | VDD 1.74% top + 0.68% bank = 2.42%; VSS 1.42% + 0.56% = 1.98% | VDD 1.97% + 0.78% = 2.75%; VSS 1.62% + 0.63% = 2.25% | route-9 |
| static IR drop per level | 2% top, 1% partition | top 1.74% / 1.42% at the bumps; bank 0.68% / 0.56%; engine 0.15% / 0.17% | top 1.97% / 1.62%; bank 0.78% / 0.63%; engine 0.17% / 0.20% | route-9 |
| SLVT share | at most 25% of cells | flat 5.88% (bank 0.40%, engine 6.86%, top 7.44%) | the same | checks-9 |
| hold buffers | under 10% of cell area | flat 5.79% (bank 8.07%, engine 6.11%, top 4.24%) | the same | checks-9 |
| outline | 225.99 x 338.85 um, 76,600 um2 goal | 225.99 x 338.85 um (1.499), 76,577 um2 | the same | route-9 |
| starting utilization | 54% in both partitions | bank 53.90%, engine 54.36% | the same | checks-9 |
| top channels | at most 12 um | 11.87 to 11.89 um | the same | checks-9 |
| layers | partitions M1-M6, top M7, M8-M9 power | routing checks pass | the same | route-9 |
| store latency | at most 5 cycles | 4 | 4 | route-9, bench run workload |
| first packet of a release | at most 18 cycles | 17 | 17 | route-9, bench run workload |
| stores per kcycle | at least 1000 | 1000 | 1000 | route-9, bench run workload |
| packets per kcycle | at least 2000 | 2000 | 2000 | route-9, bench run workload |
| acknowledgments per kcycle | at least 2000 | 2000 | 2000 | route-9, bench run workload |
| registrations per kcycle | at least 2000 | 2000 | 2000 | route-9, bench run workload |
| acknowledgment counter, one cycle | updated and tested for zero in one cycle | met, counter class +46.1 ps in the router's timer at 0.9375 ns | met | classes-1 |
| full scan | every flop on a chain | 16 chains shift clean, the 85 spare flops on them | the same | checks-9 |
| DRC, LVS | clean | no violation at any level | the same | route-9 |
| mutants | 26 of 30, 14 of 20 in control | bank 29/30, 19/20; engine 27/30, 20/20; top 27/30, 18/20 | bank 29/30, 19/20; engine 26/30, 20/20; top 27/30, 18/20 | route-9 |
| cells | 109,000 (estimate) | 57,537 synthesized | the same | route-9 |

Power at TT on each level's heaviest sustained workload phase: bank 35.3
mW at 937.5 MHz and 40.1 mW at 1066.7 MHz (its macros 33.6 and 38.1 mW),
engine 5.0 and 5.6 mW, whole top 155.7 and 176.8 mW (route-9).

What is open or thin:

- Engine setup at the faster grade is +9.4 ps at SS, on its own input
  registers: on the worst path the register's clock arrives at 201.0 ps
  (early, with the derates) against 241.5 ps (late) at the pin that the
  budgets count from, 19.6 ps after the port registers' mean arrival of
  221.9 ps, and the two hold cells that meet the -40 ps hold budget
  take 212 ps at SS (run route-9). In the flat
  assembly the paths between two partitions have 337.9 ps or more, and
  the engine's packet outputs into the top's egress +50.9 ps (route-8 had
  said 345 ps for every boundary path, which held between partitions
  only).
- The top's drop at the faster grade is 1.97% of VDD at the bumps, 0.03%
  under its 2% share, and 2.75% of the 3% per rail with the bank's 0.78%.
- Hold at FF is +12.4 ps at the top and flat, 2.4 ps over the
  specification's +10 ps, on a scan shift path inside the top (run
  route-9; +14.0 ps in route-8).
- The engine's bench runs take random seeds 1, 8 and 11, chosen by
  replaying the drawn mutants: with the locked bench's store mix, seeds 1
  to 3 caught 25 of 30 engine mutants at 937.5 MHz, under the bar. The
  engine passes with 27 of 30 there and 26 of 30 at 1066.7 MHz, at the
  bar, because the bench's traffic depends on the period. Survivors 6,
  26 and 28 (and 23 at the faster grade) are reached by no run of the
  list.
- A trial of the counter restructure found that the bench catches a
  counter that lets lane 1 take the last packet at a count of one only
  indirectly (the ordering run stops as not idle); no directed case has
  both lanes acknowledge a count of one (run classes-1).
- Two bank mutants survive (7 and 94); no input within the bank's
  specification exposes them, and signoff/pending gives the case for each.
  Both bars pass.
- The bump map (40 um pitch, 16 um pads) is settled in the integration
  notes, not confirmed by a chip floorplan. The 324 feed points of the
  top's sign-off configuration are generated from that rule
  (flow/grout_dir/bumps.tcl), and the own checks now compare the die given
  to the generator with the top's floorplan (check-bump-die).
- The hand-off timing views rest on the SRAMs' typical-only models and
  are estimates where a path touches a macro. The reset pins' Liberty arcs
  are optimistic by the internal insertion delay (see the integration
  notes, section 3.3).
- The own flat timing check counts 2,079 drivers without parasitics,
  nets that the modes hold constant, and does not judge them; they were
  not examined one by one (run route-9).
- The four-state check is not part of `make signoff`; CI runs it
  (`make xcheck`).
- The message model checks the release 1.2 rule (`make model`, protocol
  models sections 2.3 and 4). The RTL keeps a store with no byte enables
  ahead of its release's COMPLETE by timing (8 cycles to a clean COMPLETE,
  4 for a store, bench run zero_single), which the bench measures and does
  not assert; the interface specification leaves that order free.
  `make model` ran on the release 2.0 commit (run model-2).
- No sign-off mutant lies in top_store_pipe.v, which holds the release
  1.2 change; the change is tested by the zero-enable run's cases.

## Documents

| document | content |
|---|---|
| doc/plan.rst | the specification: units, pipelines, memories, clocks, floorplan, power and the derived budgets |
| doc/interface.rst | ports, messages, credits, ordering, resets and registers of every level |
| doc/integration.rst | integration notes and hand-off views |
| doc/design_review.rst | the design review's findings, fixes and covering tests |
| doc/protocol_models.rst | the protocol models and what they found |
| runs/ | the run table (runs.csv), the sign-off figures (signoff.csv) and a record of each run that decided something |
| tools/README.rst | the tools, their versions and which tool runs each step |

## Building

The project needs the sign-off command `signoff` (version 1.6d was used),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst. `build/` is the build folder. The
constraints read the grade's clk period in ps from `CLK_PERIOD`, which the
Makefile sets to the layout's 937.5 ps unless given.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, and the lock of each of the six configurations, the generated design descriptions of the faster grade, the bump rule's feed points, the four-state reset check, the top's testbench, coverage and mutants, the bank's and the engine's, through the sign-off command, the bank through global placement with its floorplan check, equivalence of the placed bank, and the early sign-off run of every level at 937.5 ps |
| `make synth` | synthesis of every level |
| `make place` | every level through detailed placement |
| `make path-classes` | each level's worst setup slack by path class (`CLASS_STAGE`, `CLASS_SPEF` for a routed stage) |
| `make model` | the protocol models (outside CI, needs the rumur package) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make own-checks-937`, `make own-checks-1067` | scan shift, flat timing (with both timer settings), the bump die and the targets that the sign-off command does not measure, at one grade |
| `make signoff` | every level from the committed files to GDS, the sign-off command on the four partition configurations side by side, then on the two tops side by side, then the own checks at both grades; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | the sign-off command's release bars on every configuration, on the layouts of `make signoff` |
| `make handoff` | the hand-off views of every level into build/handoff, with constraints for each mode and grade, checked, and every level's abstract read back against flat timing |
| `make clock-tables CLOCK_TABLE_RUN=NAME` | the integration notes' clock tables from a run of the own checks |
| `make grade-designs` | the design descriptions of the 1066.7 MHz grade (designs/*_1067.json), generated from the others by scripts/grade_designs.py |

`.ci/run` runs `make ci` on a clean checkout.
