=====================================================================
eco-2: release 1.2 in one make signoff from a clean checkout
=====================================================================

Run eco-1 judged release 1.2 in two parts: the base levels on commit
ea5a1a0 and the fixed change on 5919f83. This run repeats the whole of it
in one command on a fresh clone of commit 7dde44f with an empty build
folder, as a new user would::

    git clone ... && cd grout-dir && ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_FLAGS=--record

Commit 7dde44f carries the final release 1.2 bench (one_enable and
zero_waiting, and stores with exactly one byte enable in the random
mix) and runs the four-state reset check in CI; the RTL, the flow, the
ECO script and the constraints are those of eco-1.

Result
======

The command ended with exit 0 after 93.1 minutes (wall clock; a CI run
of the same commit shared the machine for its last 30 minutes)::

    SIGNOFF PASS grout_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS grout_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grout_dir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks passed          (base assembly, build/checks/final)
    own checks passed          (changed assembly, build/checks/eco)

The sign-off command wrote its figures to runs/signoff.csv (``--record``)
and none changed: the base levels repeat route-7 and the changed top
repeats eco-1. The changed top's final DEF is byte for byte the one of
run eco-1, and the ECO script's list of rerouted nets is the same.

============================ ============ ============ ============ =============
figure                       grout_bank   grout_engine grout_dir    grout_dir_eco
============================ ============ ============ ============ =============
setup slack at SS            +90.7 ps     +34.8 ps     +158.6 ps    +74.4 ps
hold slack at FF             +17.9 ps     +15.2 ps     +12.8 ps     +12.8 ps
IR drop, worse rail          0.35%        0.22%        1.69%        1.69%
lines / branches covered     100 / 100%   100 / 99.52% 100 / 99.78% 100 / 99.57%
mutants caught, all/control  29/30, 19/20 27/30, 20/20 27/30, 16/20 27/30, 18/20
============================ ============ ============ ============ =============

The own checks of both assemblies (the base top and the changed top):

================================ =================== ===================
check                            base (checks/final) changed (checks/eco)
================================ =================== ===================
flat setup at SS                 +36.9 ps            +36.9 ps
flat hold at SS / FF             +37.0 / +12.8 ps    +37.0 / +12.8 ps
skew of clk at SS / FF           70.0 / 49.2 ps      69.6 / 49.0 ps
insertion delay of clk at SS     279.4 to 360.2 ps   279.4 to 360.1 ps
scan shift                       16 chains clean     16 chains clean
SLVT share, hold buffer area     3.26%, 4.98%        3.26%, 4.98%
================================ =================== ===================

Frozen check
============

The [frozen] table of signoff/grout_dir_eco.toml (start at the routed top
of release 1.1, build/grout_dir/final.def)::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=72

The change used the same 15 spare cells of clusters 27 and 28 and the
script rerouted the same 52 nets as in run eco-1 (its tables of spares and
nets stand there). The change's paths had the same slack in the router's
extraction: setup +41.9 ps at SS and +364.1 ps at FF, hold +187.2 ps at SS
and +95.8 ps at FF.

Nets counted as rerouted
========================

The frozen check counts 72 rerouted nets, and the script's list
(build/eco/grout_dir/reports/eco.nets.txt) holds 52. After the run, the
NETS sections of the base top (build/grout_dir/final.def) and the changed
top (build/eco/grout_dir/final.def) were compared net by net, on their
connections and on their wire and via statements, by a short script
written for this comparison (not a make target). These two DEFs are byte
for byte the start and final DEFs that the frozen check wrote in
build/signoff/grout_dir_eco/frozen. No net was removed or renamed.

The nets whose statements differ fall into four groups:

========================================== ===== ============ ============
group                                      nets  in the list  pins changed
========================================== ===== ============ ============
new nets of the change (``eco_store_*``)   13    13           new
existing nets that gained or lost a pin    39    39           yes
nets between the engine and a bank         4     0            no
nets driven by repair buffers              16    0            no
all                                        72    52
========================================== ===== ============ ============

The 20 nets outside the list keep their pins and changed in wiring only.
They are ``_07553_`` and ``_07556_`` (bank 1 ``dirty_data[28]`` and
``[31]``), ``_07980_`` and ``_07981_`` (bank 3 ``sresp_vector[99]`` and
``[100]``), and the nets of eleven ``load_slew``, four ``rebuffer`` and
one ``max_length`` buffer: net15, net669, net1579, net2104, net3643,
net3669, net3681, net3712, net4030, net4045, net6195, net6425, net6445,
net8605, net9277 and net9635. net15 is a branch of the scan-enable tree
(10 flops of register queue 1 and two buffers). None is a clock net. For
each of them, the changed piece nearest to a new wire of a listed net lies
on the same layer, with centre lines at most 0.054 um apart (one or two
track pitches) for 16 nets and 0.372 um for all. Eleven lie at y 206 to
212 um, near the rows of spare clusters 27 and 28, and nine at y 120 to
133 um, where the OR trees tap the enables' buffer chains. The length of
each net changed by between -0.34 and +0.29 um. The only routing step of
the change is the router's run on the 52 nets, which was left with 39
violations after its first round and needed four passes to reach none, so
the neighbours were moved there.

Three things could not be established from the reports. The frozen check
prints the figure only, so that its 72 are these 72 rests on the equal
count. The router's log gives violation counts per round but no net
names, so the round and the rule that moved each neighbour are not known.
The change's timing reports cover only paths through the listed nets, and
the 20 neighbours are timed only in the whole top of the sign-off run and
in the own flat checks, whose flat setup and hold equal the base's.

Patched bench
=============

The release 1.2 bench in this run is the final one. Its 12 runs pass;
one_enable and zero_waiting, run alone on the release 1.1 RTL with the
patched bench and model, fail (``enable 31 companion: tile 95 got 1
packets for line 1923, expected 0`` and ``waiting release: tile 51 got 1
packets for line 3679, expected 0``). Lines 100%, branches 99.57%;
mutants 27 of 30 (bars 85%) and 18 of 20 in control (bar 70%). The three
survivors of the full draw are in engine_vector_queue.v,
bank_sharer_pipe.v and engine_expander.v, the two of the control draw in
engine_bit_rank.v and grout_bank.v. None of the 50 drawn mutants lay in
top_store_pipe.v, which holds the change (build/signoff/grout_dir_eco/
mutants/mutants.csv); the change is tested by the bench cases above, not
by a sign-off mutant.

The four-state reset check (``make xcheck-eco``) passes on the patched
copy.

Flat hold in a second timer
===========================

After the run, flat hold at FF on the same three netlists and sign-off
parasitics was timed again in OpenSTA's ``sta`` (a session written for
this comparison, not a make target). The worst hold slack was +12.83 ps
in clk, at ``u_register_queue1.u_storage.g_entry[19].value[6]`` (SI), and
+16.80 ps in hclk, at ``u_ahb_regs.address_select[2]`` (D); the own check
reads +12.82 and +16.63 ps at the same endpoints, and the five worst
endpoints of each clock agree within 0.2 ps. A first try that read the
parasitics with ``-corner fast`` left 42,257 drivers unannotated in that
``sta`` and read +0.83 ps; read without the corner name, 2,089 drivers
stay unannotated, which were not examined.

Not run
=======

The protocol models were not run on the patched RTL. The release bars
and the hand-off views of this build are runs release-4 and handoff-5.
