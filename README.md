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

![GROUT-DIR top level, routed](doc/images/grout_dir.final.png)

## Status

The RTL is frozen at commit f37fab3 (32 release contexts). Every level has
been taken from the committed files to GDS and through a whole run of the
sign-off command (run route-5). The engine partition is signed off
(SIGNOFF PASS). The bank partition is SIGNOFF OPEN on one item, its mutant
bar (24 of 30 mutants caught against 26). The top is SIGNOFF OPEN on its
levels check alone, which needs a passing bank run. **The design is not
signed off.** The open items are listed, with their figures and
causes, in `signoff/pending` (with the project's own open rows: scan chain
balance, the top's IR feed and the top abstract), and the open points
below the table.

The design is smaller than the 109,000 cells estimated: 56,459 cells
synthesized (bank 2,230 each, engine 32,508, top 15,031). The bank's size is
set by its macros, and no release-context count within 8 to 32 reaches the
estimate. Nothing was added to reach a size (run synth-2).

## Targets and results

The table gives each target of the specification against the measured
result, with the run that measured it. Figures of runs route-5 and
checks-5 come from commit f37fab3; the RTL, testbench, constraints, flow and
scripts are unchanged since.

| target | limit | measured | run |
|---|---|---|---|
| clk | 937.5 MHz (1.0666 ns) | timed at 1.0666 ns in every run | route-5 |
| setup, SS 0.63 V 100 C, 5% OCV, 32 ps | slack >= 0 | bank +122 ps, engine +37 ps, top +148 ps; flat +49.9 ps | route-5, checks-5 |
| hold, SS and FF, 8 ps | slack >= 0 | bank +8.7 ps, engine +10.5 ps, top +9.1 ps; flat FF +7.5 ps | route-5, checks-5 |
| port budgets | west 375 ps, east 530 ps, AHB 2.2 ns | met (sdc and slack checks pass) | route-5 |
| modes | func and shift | both timed at SS, TT, FF | route-5 |
| store latency | at most 5 cycles | 4 | route-5, bench run workload |
| first packet of a release | at most 18 cycles | 17 | route-5, bench run workload |
| stores per kcycle | at least 1000 | 1000 | route-5, bench run workload |
| packets per kcycle | at least 2000 | 2000 | route-5, bench run workload |
| acknowledgments per kcycle | at least 2000 | 2000 | route-5, bench run workload |
| registrations per kcycle | at least 2000 | 2000 | route-5, bench run workload |
| outline | 1.5 times taller than wide | 225.99 x 338.85 um (1.499) | route-5 |
| starting utilization | 54% in both partitions | bank 53.89%, engine 54.37% | checks-5 |
| top channels | at most 12 um | 11.87 to 11.89 um | checks-5 |
| layers | partitions M1-M6, top M7, M8-M9 power | routing checks pass | route-5 |
| SLVT share | at most 25% of cells | bank 0.50%, engine 4.90%, top 3.76%, flat 3.79% | checks-5 |
| static IR drop | 3% per rail (1% partition, 2% top) | bank 0.49%, engine 0.18%, top 1.52% | route-5 |
| clock insertion delay | at most 595 ps | 317 to 426 ps at SS | checks-5 |
| clock skew across the hierarchy | at most 100 ps | 94.7 ps at SS | checks-5 |
| hold buffers | under 10% of cell area | 3.79% flat (bank 4.37%) | checks-5 |
| full scan | every flop on a chain | 16 chains shift clean | checks-5 |
| DRC, LVS | clean | no violation at any level | route-5 |
| cells | 109,000 (estimate) | 56,459 synthesized | synth-2 |

Open points:

- The bank's mutant bar: six survivors change no output that the top can
  drive, and the bank has no bench of its own.
- The top's `levels` check needs a passing bank run.
- The top's IR drop is fed along its M9 pin shapes; no bump map is given.
- Scan chains are balanced inside each level but the engine's two chains
  (3,107 flops) set the shift time of 31.1 us at 100 MHz.
- Skew (94.7 ps) is measured with the common clock path credited and is
  the tightest target; without that credit an earlier layout read 106.7 ps.
- One queue read in `engine_vector_queue.v` can index past its three
  entries in states that are not reached; synthesis warns about it.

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
| `make ci` | the test command: lock, testbench and mutants through the sign-off command, the bank through global placement with its floorplan check, equivalence of the placed bank, and the early sign-off run of every level |
| `make synth` | synthesis of every level |
| `make place` | every level through detailed placement |
| `make model` | the protocol models (outside CI, needs the rumur package) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make own-checks` | scan shift, flat timing and the targets that the sign-off command does not measure |
| `make signoff` | every level from the committed files to GDS, the sign-off command on each level, then the own checks |

`.ci/run` runs `make ci` on a clean checkout.
