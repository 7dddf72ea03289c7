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
built on ASAP7 at 937.5 MHz.

## Status

Release 1.2. **The design is signed off at every level in releases 1.1
and 1.2: the sign-off command ends in SIGNOFF PASS for grout_bank,
grout_engine, grout_dir and, for release 1.2, grout_dir_eco, and every own
check passes.** Release 1.2 is release 1.1 with one functional change made
as a metal-only ECO on the routed top: a store whose 32 byte enables are
all low passes to the east edge as before but marks no line (interface
specification, sections 5.2 and 6.1). Its RTL, model and testbench changes
are patches in eco/zero_enable_store, applied by make to a copy.

Each release is rebuilt from its own commit: a checkout of the commit and
`make signoff`, then `make release` and `make handoff`. At the commit of
release 1.2, `make signoff` builds the base of release 1.1 and the change,
and judges grout_bank, grout_engine, grout_dir and grout_dir_eco. For
release 1.2 at commit 30507a2 that was one run on a clean checkout
(eco-3), after which `make release` passed at all four configurations
(release-5) and `make handoff` wrote and checked every view, with every
level's abstract read back within the limits (handoff-7). Commit 30507a2
differs from 7dde44f only in how the timing views are timed, and its
layouts are byte for byte those of 7dde44f (run eco-2).

| release | commit | what changed | run of record |
|---|---|---|---|
| 1.0 | 672c758 | first signed-off release | route-6, checks-6, release-1, handoff-2 |
| 1.1 | 7e9c490 | spare cell clusters in every level (2% of the cell area, design specification section 8.8); hold repaired to 16 ps, again on the partitions' extracted wires; IR feed points generated from the bump rule; RTL unchanged | route-7, checks-7, release-2, handoff-3 |
| 1.2 | 30507a2 | a store with no byte enables marks no line; 15 spare cells of the top rewired in metal only, no cell added, removed or moved, partitions unchanged | eco-3, release-5, handoff-7 (same layouts: eco-2 and release-4 on 7dde44f; first runs: eco-1, release-3, handoff-4 on 5919f83) |

Figures below come from release 1.1 (commit 7e9c490, runs route-7 and
checks-7, 69.0 minutes from a clean checkout). Release 1.2 was built and
judged whole by one `make signoff` on a clean checkout of commit 7dde44f
(run eco-2, 93.1 minutes) and again of 30507a2 (run eco-3, 104.9
minutes): each repeated every figure of route-7 for the base levels and
of eco-1 for the changed top, whose final DEF came out byte for byte the
same. The changed top keeps the figures below, except
setup at the top, which falls from +159 to +74.4 ps at SS on the
change's path. Its frozen check found no change to ports, pins, outline,
placement, base layers or the clock tree, and flat timing, skew,
insertion delay and all 16 chains of the changed assembly pass.

The change in the top (run eco-2; the script's 52 rerouted nets and the
spare clusters 27 and 28 highlighted, other signal wires hidden; drawn by
`make eco-pictures`):

![release 1.2 change](doc/images/grout_dir_eco.change.png)

The design is smaller than the 109,000 cells estimated: 56,347 cells
synthesized (bank 2,230 each, engine 32,382, top 15,045). The bank's size
is set by its five macros, and no release-context count within 8 to 32
reaches the estimate. Nothing was added to reach a size.

The layouts of the three levels (run route-7):

| top (grout_dir) | engine (grout_engine) | bank (grout_bank) |
|---|---|---|
| ![top](doc/images/grout_dir.final.png) | ![engine](doc/images/grout_engine.final.png) | ![bank](doc/images/grout_bank.final.png) |

## Targets and results

The table gives each target of the specification with its figure on the
flat assembly and per level, at SS and at FF where the target applies,
with the run that measured it. Runs route-7 (the sign-off command on each
level) and checks-7 (the own checks on the flat assembly) come from commit
7e9c490, run eco-2 from commit 7dde44f and run eco-3 from commit 30507a2.
What is open follows the table.

| target | limit | SS | FF | run |
|---|---|---|---|---|
| clk | 937.5 MHz (1.0666 ns) | timed at 1.0666 ns | timed at 1.0666 ns | route-7 |
| setup, SS 0.63 V 100 C, 5% OCV, 32 ps | slack >= 0 | flat +36.9 ps; bank +91, engine +35, top +159 ps (release 1.2's changed top +74.4 ps, runs eco-2 on 7dde44f and eco-3 on 30507a2) | | checks-7, route-7, eco-2, eco-3 |
| hold, 8 ps | slack >= 0 | flat +37.0 ps; bank +53.5, engine +45.4, top +37.6 ps | flat +12.8 ps; bank +17.9, engine +15.2, top +12.8 ps (the same on release 1.2's changed top, eco-2 and eco-3) | checks-7, route-7, eco-2, eco-3 |
| port budgets | west 375 ps, east 530 ps, AHB 2.2 ns | met (sdc, slack) | met | route-7 |
| modes | func and shift | both timed | both timed | route-7 |
| clock insertion delay, flops and macro pins | at most 595 ps | 279.4 to 360.2 ps | 167.7 to 222.5 ps | checks-7 |
| clock skew across the hierarchy | at most 100 ps | 70.0 ps (80.9 ps without the common-path credit) | 49.2 ps | checks-7 |
| static IR drop, both levels added | 3% per rail | VDD 1.69% top + 0.35% bank = 2.04%; VSS 1.29% + 0.30% = 1.59% | | route-7 |
| static IR drop per level | 2% top, 1% partition | top 1.69% / 1.29% at the bumps; bank 0.35% / 0.30%; engine 0.19% / 0.22% | | route-7 |
| SLVT share | at most 25% of cells | flat 3.26% (bank 0.43%, engine 2.72%, top 5.66%) | | checks-7 |
| hold buffers | under 10% of cell area | flat 4.98% (bank 5.72%, engine 5.73%, top 3.67%) | | checks-7 |
| outline | 1.5 times taller than wide | 225.99 x 338.85 um (1.499), 76,577 um2 against the 76,600 goal | | route-7 |
| starting utilization | 54% in both partitions | bank 53.89%, engine 54.36% (spares come on top: 53.98%, 55.55%) | | checks-7 |
| top channels | at most 12 um | 11.87 to 11.89 um | | checks-7 |
| layers | partitions M1-M6, top M7, M8-M9 power | routing checks pass | | route-7 |
| store latency | at most 5 cycles | 4 | | route-7, bench run workload |
| first packet of a release | at most 18 cycles | 17 | | route-7, bench run workload |
| stores per kcycle | at least 1000 | 1000 | | route-7, bench run workload |
| packets per kcycle | at least 2000 | 2000 | | route-7, bench run workload |
| acknowledgments per kcycle | at least 2000 | 2000 | | route-7, bench run workload |
| registrations per kcycle | at least 2000 | 2000 | | route-7, bench run workload |
| full scan | every flop on a chain | 16 chains shift clean, the 85 spare flops on them; longest 1,102 against a mean of 1,017, 11.02 us a load at 100 MHz | | checks-7 |
| DRC, LVS | clean | no violation at any level | | route-7 |
| mutants | 26 of 30, 14 of 20 in control | bank 29/30, 19/20; engine 27/30, top 27/30 | | route-7 |
| cells | 109,000 (estimate) | 56,347 synthesized | | route-7 |

Power at TT on each level's heaviest sustained workload phase: bank 35.3
mW (its macros 33.6 mW), engine 5.1 mW, whole top 155.7 mW (route-7).

What is open or thin:

- Release 1.2 used 15 of the top's 750 spare cells. Its first run broke
  scan chain 9 in the changed top, which the own scan check caught and
  commit 5919f83 fixed (runs/eco-1.rst); run eco-2 then built and judged
  all four configurations in one command.
- The router's timer models the inputs of a gate that carry one signal
  as switching together; OpenROAD's timer, which the sign-off command
  runs, does not. The own flat timing check runs on the router's
  timer with the model on, which reads some minimum delays shorter and
  some maximum delays longer than the sign-off timer would (tools/README.rst,
  section 6); that is pessimistic both ways. Run once with the model off
  on the changed assembly of eco-2 (a scratch session, not a make
  target), the check's worst figures stayed at +36.9 ps setup at SS and
  +12.8 ps hold at FF, and hold at SS read +37.6 against +37.0 ps. On
  the flat assembly at FF, OpenSTA's `sta` gave
  the own check's worst hold figures within 0.2 ps over the five worst
  endpoints of each clock (+12.83 ps in clk, run eco-2). The hand-off
  views and their read-back time each gate input on its own; with the
  model on, the top's abstract read up to 15.3 ps pessimistic (runs
  handoff-3 to handoff-5, closed in handoff-6).
- The release 1.2 bench keeps 12 runs, the sign-off command's limit, so
  the third random seed runs inside the zero-enable run, with 40% of its
  stores drawn with no byte enable and 40% with exactly one (12% and 12%
  in the other random runs).
- Two bank mutants survive (7 and 94); no input within the bank's
  specification exposes them, and signoff/pending gives the case for each.
  Both bars pass.
- The bump map (40 um pitch, 16 um pads) is settled in the integration
  notes, not confirmed by a chip floorplan. The 324 feed points of the
  top's sign-off configuration are generated from that rule
  (flow/grout_dir/bumps.tcl); the die size is given to the generator by
  the Makefile, and nothing compares it with the floorplan.
- The hand-off timing views rest on the SRAMs' typical-only models and
  are estimates where a path touches a macro. The reset pins' Liberty arcs
  are optimistic by the internal insertion delay (see the integration
  notes, section 3.3).
- The four-state check is not part of `make signoff`; CI runs it on the
  RTL of release 1.1 (`make xcheck`) and on the patched copy of release
  1.2 (`make xcheck-eco`), and both pass.
- The message model checks the release 1.2 rule (`make model`, protocol
  models sections 2.3 and 4): a store with no byte enables that still
  changed its line fails ownership. Without the rule that a walk waits
  for its epoch's store pipe, the COMPLETE of such a release can leave
  before the store reaches the scratchpad. The interface specification
  leaves that order free, since the store changes nothing. The RTL keeps
  the store first by timing (8 cycles to a clean COMPLETE, 4 for a
  store, bench run zero_single), which the bench measures in that run
  and does not assert.
- No sign-off mutant lay in top_store_pipe.v, which holds the release 1.2
  change; the change is tested by its bench cases, each of which fails on
  the release 1.1 RTL.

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
tools named in tools/README.rst. `build/` is the build folder.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, the bump rule's feed points, the four-state reset check of releases 1.1 and 1.2, the top's testbench, coverage and mutants for releases 1.1 and 1.2 and the bank's own, through the sign-off command, the bank through global placement with its floorplan check, equivalence of the placed bank, and the early sign-off run of every level |
| `make synth` | synthesis of every level |
| `make place` | every level through detailed placement |
| `make model` | the protocol models (outside CI, needs the rumur package) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make own-checks` | scan shift, flat timing and the targets that the sign-off command does not measure |
| `make signoff` | every level from the committed files to GDS and release 1.2's change on the routed top, the sign-off command on grout_bank and grout_engine side by side, then on grout_dir and grout_dir_eco side by side, then the own checks on both assemblies; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | the sign-off command's release bars on every configuration, on the layouts of `make signoff` |
| `make eco-source`, `make bench-eco`, `make xcheck-eco`, `make eco-pictures` | the patched copy of the RTL and testbench in build/eco/src, its bench, coverage and mutants, its four-state reset check, and the pictures of the changed top |
| `make handoff` | the hand-off views of every level into build/handoff, checked, and every level's abstract read back against flat timing |
| `make clock-tables CLOCK_TABLE_RUN=NAME` | the integration notes' clock tables from a run of the own checks |

`.ci/run` runs `make ci` on a clean checkout.
