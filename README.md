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

![GROUT-DIR top level](doc/images/grout_dir.png)

STATUS_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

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
