.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=======================
GROUT-DIR design review
=======================

1 Scope
=======

The plan went through two reviews before design work. In each, concrete
cases were worked through the plan step by step, covering area and pins
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans and the design's own hazards. Only faults shown by a
failing case were kept. The plan was then fixed, and the specification
documents describe the fixed design.

A finding is serious when the design would fail a requirement or lose a
notification, and moderate when a rate, a margin or a statement was
wrong. A test marked planned is not written yet.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The walker stepped through clean dirty words. With one store to
       line 4095 (bank 3, word 15), word w was read in cycle 5 + w and the
       first packet left in cycle 31 against the limit of 18. A clean
       epoch took 16 empty reads to complete.
     - serious
     - The top keeps a touched-word summary per epoch (4 banks x 16 words)
       and sends it with the release. The walker reads touched words only,
       and an empty summary ends the walk at once.
     - Directed latency run sweeping one dirty line over every bank and
       word, and a clean-epoch release (latency run). Workload run,
       release_latency_cycles.
   * - R2
     - The epoch closed before the engine knew whether a context was
       free. With 16 contexts waiting for acknowledgments, a 17th release
       closed an epoch that nothing walked, and that epoch never became
       free.
     - serious
     - Releases are admitted at the ingress against the free-context
       count. A release with no free context waits in the release queue
       (one entry per tile). One with no free epoch waits in its context
       and is bound at the next close with the others then waiting.
     - Contexts run, with four releases more than the contexts that
       STATUS reports and more pending walks than epochs, and the
       workload run's check of every context. Message model.
   * - R3
     - A RETRY completion needed an east lane credit. With both east lanes
       out of credits, the RETRY blocked its lane and the ACKs behind it,
       a deadlock through the mesh stop.
     - serious
     - There is no RETRY. Releases are always taken off the lanes into the
       release queue, so accepting one needs no egress.
     - Directed run with zero east credits, all contexts busy and RELEASEs
       ahead of ACKs on both lanes, checking that the lanes drain
       (contexts run). Deadlock check of the message model.
   * - R4
     - A release could overtake registrations that reached the pins before
       it. Eight REGISTERs of one line in the four cycles before a RELEASE
       queued at their bank, and the walk read the line before the later
       ones were merged. Their sharers got no packet.
     - serious
     - Each close carries the registration count of every bank, and the
       bank holds the epoch's sharer operations until it has started that
       many merges (the registration fence).
     - Ordering run (R4 burst, T1 and T5), and the workload run's fence
       behind a full bank queue on every bank. Bank pipeline model.
   * - R5
     - A context could complete before its packets were issued. With its
       only dirty line in the last word, the walk cursor finished before
       the packet was counted, and COMPLETE could leave ahead of the
       INVALIDATE.
     - serious
     - A walk is done only when its summary is exhausted and none of its
       dirty words, lines, sharer operations or expander entries is in
       flight.
     - Assertion in all runs that no COMPLETE leaves before the last
       packet of its walk. Directed run with a delayed sharer read and
       fast ACKs (ordering run, R5).
   * - R6
     - The AHB crossing waited on a clk domain in reset. A register write
       during a long rst_n held ``ahb_hreadyout`` low for the whole reset.
       After the clk reset the clk copy of the configuration was back at
       its defaults while AHB reads returned the programmed values.
     - serious
     - The configuration lives in hclk registers with a copy in clk. The
       state of rst_n is synchronized into hclk. During a clk reset writes
       complete at once and clk-side reads answer ERROR, and after it the
       whole configuration is sent across before the directory is ready.
       The minimum reset lengths cover the synchronizers and the partition
       reset pipeline.
     - Directed reset run, clk reset alone during an AHB write and during a
       transfer, hclk reset alone in mid-traffic, both together, at the
       minimum lengths, with an access in the first cycle after each reset
       (reset_clk, reset_hclk, reset_both and reset_sweep runs).
   * - R7
     - The sharer macros were never initialized. After reset a walk read a
       random vector (unknown in four-state simulation), packet valids went
       unknown and up to 128 false packets per line could leave.
     - serious
     - After reset each bank writes zeros to all 256 words of its four
       sharer macros, and credits are granted only once all banks are
       ready. The time from reset to ready is specified.
     - Four-state simulation with no control output unknown after reset
       (four-state check). Reset runs with a first access after each
       reset (reset_clk, reset_both).
   * - R8
     - Boundary paths are flip-flop to flip-flop with only wire. With
       engine port registers clocked at 410 ps and bank port registers at
       500 ps, inside the 100 ps skew limit, each ``walk_`` and ``sreq_``
       bit missed hold at FF by 65 ps, and the channels have no room for
       hold cells.
     - serious
     - The two port registers of a boundary path are placed within 30 ps
       of each other, and partition ports carry a hold budget of 40 ps,
       so each partition pads behind its own pins (plan, sections 6.3 and
       7.2).
     - Flat timing at SS and FF with extracted parasitics. Insertion delay
       table at the port registers. The own check ``make
       check-port-spread`` holds each level's port registers within 15 ps
       of its mean arrival at SS and FF.
   * - R9
     - The sharer macro was chosen by index bits 9:8, so the 64 lines of a
       dirty word used one macro. With one sharer per line a bank sent 0.5
       packets per cycle, and merges and walks on one macro halved each
       other.
     - moderate
     - The macro is index bits 1:0 and the word index bits 9:2. Fixed even
       and odd slots per macro let a bank start one operation per cycle.
     - Workload run phases over contiguous lines with single sharers,
       packet_per_kcycle and register_per_kcycle.
   * - R10
     - The directory cannot restore an order lost before its pins. With
       pass-through store credits, a release could arrive before its
       core's store, or a registration after the tile read the line, and a
       stale copy stayed unnotified.
     - moderate
     - The interface specification states the mesh stop's obligations
       (section Obligations of the neighbours).
     - Message model with each obligation kept and dropped. The
       testbench's mesh stop keeps them.
   * - R11
     - A store or credit pulse arriving in the reset window was lost, and
       the eight cycles that the directory adds to the store credit loop
       were not stated.
     - moderate
     - The mesh stop and the scratchpad share rst_n, send nothing while it
       is low and start from the credits granted after ready. The credit
       loops are stated in the interface specification.
     - Reset_clk run (first messages in the first cycle the credits
       allow) and contexts run (store channel starvation).
       Workload run at one store per cycle.
   * - R12
     - The first die estimate (225 x 340 um) left out the top's channels.
     - moderate
     - The outline is derived with its channels (plan, section 8.3, 226 x
       339 um) and fixed from the measured areas at RTL freeze.
     - Floorplan check script. Die area after RTL freeze.

3 Points not taken
==================

The points below were raised and not taken, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - point
     - severity
     - reason
     - covered by
   * - N1
     - The locked cell limits (38,000 for a bank, 42,000 for the engine and
       24,000 for the top) are twice the estimates.
     - none
     - Kept, because they are ceilings and synthesis settings alone move
       the count by half. RELEASE_CONTEXTS is sized against the estimates,
       and the measured counts are reported.
     - First synthesis run record (runs, synthesis run 1).
   * - N2
     - The partitions' locked limits hold no port budgets.
     - none
     - Kept, because the requirements ask for one set of budgets per
       partition derived from the top. The project's constraints carry
       them (plan, section 7.2).
     - Sign-off of each partition with the project's constraints. Flat
       timing.
   * - N3
     - The two west lanes carry all ACKs, REGISTERs and RELEASEs, so two
       acknowledgments per cycle leave no lane room for registrations in
       the same window.
     - none
     - Noted. Each rate is measured in its own phase of the workload run.
     - Workload run.
   * - N4
     - The platform's settings bar the scan and clock-gate cells.
     - none
     - No design change. The flow allows the SDFH and ICG cells, and the
       HB delay cells for hold repair.
     - Floorplan check script (scan chains). Sign-off of each level.

4 Second review
===============

The findings of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A RELEASE on one lane could overtake REGISTERs still buffered from
       the other lane, because the fence count was taken where
       registrations left the top's queue. The walk then read the line
       before their merge.
     - serious
     - Registrations are counted per bank at the west pins and merged in
       pin order, lane 0 first in a cycle. The close carries the pin
       count, so the fence covers every registration buffered in the top.
     - Directed ordering run with a RELEASE on lane 1 while REGISTERs for
       the same line are queued from lane 0, the sharer getting its packet
       (ordering run, registration fence). Message model.
   * - S2
     - An hclk reset alone sent the reset values of the hclk registers
       across and overwrote the live configuration in clk, in the middle
       of a walk.
     - serious
     - After hresetn ends, the hclk registers are reloaded from the clk
       copy, which stays unchanged. AHB transfers wait until the reload is
       done.
     - Directed reset run with hresetn alone during a long release, whose
       remaining packets keep the programmed home id (reset_hclk run).
   * - S3
     - Initial store and packet credits could be lost or granted twice
       after reset, when a receiver pulsed credits for its initial entries
       while the directory also counted them.
     - serious
     - Initial counts are fixed. The directory grants the initial west
       credits after ready and loads its east packet counters when reset
       ends. The scratchpad and the injection port pulse only for entries
       freed later.
     - Registers run (initial grants, exactly 16 each) and the reset
       runs, with the credit overrun checks in every run.
   * - S4
     - The clock insertion budget (about 510 ps) against the east output
       time. Counted from the clock pin, an east output had to be valid
       504.6 ps after the edge, less than the insertion alone. The port
       delays had no clock reference.
     - serious
     - Budgets count from the mean clock arrival at the block's registers,
       and the neighbours' registers are clocked at that mean (plan,
       section 6.4, and the integration notes). West hold then needs only
       the skew above the mean.
     - Flat timing at SS and FF. Port budgets in sign-off. Insertion delay
       table in the integration notes.
   * - S5
     - A POLICY write during a walk could clear a line's sharer vector for
       INVALIDATE and then send UPDATE for it, so a sharer kept a copy that
       was never invalidated.
     - serious
     - The policy bit is sampled once, when the engine issues the sharer
       operation, and carried with the operation and its response
       (``sreq_clear``, ``sresp_clear``).
     - Directed run with a POLICY write during a walk, checking each line's
       packet type against whether a second release finds its vector
       cleared (ordering run). Workload run, kept and cleared vectors of
       the address bit check.

5 Release 1.2
=============

Release 1.2 changes the behaviour at the ports for one case. The case,
its fix and the tests that cover it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A store with all 32 byte enables low marked its line. With a
       sharer registered on that line and no other store in the epoch,
       the release sent the sharer an INVALIDATE or UPDATE for a line
       whose bytes had not changed, and an INVALIDATE cleared the sharer
       vector of a copy that was still valid.
     - moderate
     - From release 1.2 such a store passes to the east edge as before
       but is not logged (interface specification, sections 5.2 and
       6.1). The marking valid of the store pipe is gated by the OR of
       the enables, reduced into two registers as the store enters S0.
       The change is made in spare cells of the routed top, in metal
       only.
     - Release 1.2 bench runs zero_single, one_enable, zero_pairs,
       zero_epoch, zero_waiting and zero_workload, and the zero-enable
       and single-enable mix of the random runs (zero_enable), each
       failing on the release 1.1 RTL.
       Sign-off of the change (grout_dir_eco): equivalence with the
       patched RTL and the frozen base layers. Message model run
       messages_zero_enable, with the fault copies of protocol models
       sections 5.6 and 5.7.


6 Release 2.0
=============

Release 2.0 closes the same tile at the 1066.7 MHz grade and folds the
change of release 1.2 into the RTL, whose logic is that of release 1.2.
No change to the microarchitecture was made, because every path class met
at 937.5 ps with the release 1.2 RTL (run classes-1). The review of
releases 1.1 and 1.2 raised the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The own flat timing check ran with the router's joint-input timing
       model alone, while the sign-off timer times each gate input on
       its own. A hold or setup miss that only one model shows could pass
       the check, with thinner margins at 937.5 ps.
     - moderate
     - The check runs twice on each assembly, with the router's default
       and with each input timed on its own (``check-flat-timing-joint``
       and ``check-flat-timing-single``), at both grades, and fails on
       either.
     - The own checks of route-8 and of route-9 at both grades, with both
       settings recorded.
   * - F2
     - The generator of the top's IR feed points took the die from the
       Makefile, and nothing compared it with the floorplan. A die change
       would have fed the IR analysis at points off the grid.
     - moderate
     - ``check-bump-die`` reads DIEAREA from the top's floorplan DEF and
       fails when it differs from the die given to the generator, or when
       the DEF has no single UNITS or DIEAREA line. It runs with the own
       checks, since CI builds no top floorplan.
     - Own checks of route-8 and route-9. Seen failing on a die 0.05 um
       wider and on a floorplan copy with a changed DIEAREA.
   * - F3
     - Run eco-2's frozen check counted 72 rerouted nets against the 52 of
       the change's own list, with no account of the difference.
     - minor
     - Explained from the two DEFs of eco-2 (run eco-2, section Nets
       counted as rerouted): 13 new and
       39 changed nets of the list, and 20 neighbours whose wires the
       detailed router moved on the same layer, none renamed or removed
       and none a clock net.
     - Comparison of the base and changed DEFs of run eco-2.


7 Release 2.1
=============

Release 2.1 puts each of the bank's six macro clock pins behind a clock
gate of its own, enabled in the cycles in which that port reads or writes
(plan, section 6.8). The review worked the new RTL through the sweep,
reset, the slot schedule and its bypass, the mark-before-walk margin and
scan shift, and found no functional fault. The bank testbench, coverage
and mutants pass on the new RTL, as does the four-state check of the
top. The enable timing was estimated on the route-9 bank, since no
release 2.1 layout exists yet. A finding is minor when a check misses a
fault or a statement is out of date, and no requirement fails. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The sharer enable is the deepest path into a macro. In route-9 it
       reached macro 0's ``ce_in`` at 918.1 ps at SS and 937.5 ps, with
       81.7 ps of slack (from ``u_sreq_queue.count[2]``). With a gate on
       that net, the gate adds 146.1 ps (ICGx1, LVT, as the wrapper
       instantiates it), 62.7 ps (ICGx3, LVT) or 52.6 ps (ICGx3, SLVT)
       to the macro pin. If the tree keeps the macro pin at its route-9
       arrival, as sections 6.8 and 11.2 require, the enable slack falls
       by that delay, to about -64, +16 and +40 ps. If the macro pin
       arrives late instead, the 694 macro inputs lose the same amount of
       hold margin (-33.6 ps at ``wd_in`` at SS with ICGx1). The plan
       states the budget without figures, and the bar on SLVT gates rests
       on the old gates, whose enables have 440 ps or more of slack.
     - moderate
     - The tree builder sizes the gates, and it sized the four sharer
       gates to ICGx8DC in LVT, since the bank bars SLVT gates. Section
       6.8 derives the enable's budget. In route-10 the sharer enables
       keep +144.8 ps at SS at 937.5 ps (from ``u_sreq_queue.count[0]``
       to macro 3's gate) and the dirty macro's two enables +654.9 ps.
       The macro clock pins' mean arrival lies 1.1 to 1.2 ps after that
       of the bank's flip-flops at SS and 0.7 ps at FF (section 11.2), and
       the worst macro input holds by +20.8 ps at FF.
     - What-if timing on the route-9 bank at SS with a gate inserted
       before each sharer macro, no wire on the new nets
       (/var/cache/grout-dir/h21-review/sta20). Sign-off runs
       grout_bank and grout_bank_1067 of route-10, and the flat clock
       check of checks-10.
   * - G2
     - Section 6.8 gives the clock pin power (2.54 mW per sharer pin and
       5.05 mW for the dirty macro's two pins at TT, route-9) but not the
       saving. In the sustained phase of the workload, which sign-off
       uses, each
       sharer ``ce`` is high in 41 to 45% of cycles, and ``mark_valid``
       and ``walk_valid`` are high in every cycle. The sharer gates
       therefore save about 5.85 mW of the bank's 35.3 mW, and the two
       dirty gates save nothing. That figure includes 17.5 mW that
       sign-off adds to the macros for IR analysis (4.0 and 1.5 mW each),
       which gating does not change.
     - minor
     - Section 6.8 now gives the expected saving and the dirty gates'
       case. In route-10 each sharer clock pin rises on 41.0 to 44.9% of
       the edges, its macro takes 1.18 to 1.28 mW at 937.5 MHz (2.70 to
       2.75 mW in route-9), and the bank 29.4 mW (35.3 mW) and 33.4 mW
       at 1066.7 MHz (40.1 mW). The dirty macro is unchanged at 5.19 mW.
     - Estimate from the route-9 power and activity files of sign-off
       (TT, 937.5 MHz, run power-2). Power checks of grout_bank and
       grout_bank_1067 in route-10.
   * - G3
     - A gate that never closes is not detected. A copy of the RTL with
       all six enables tied high passed all 11 bank testbench runs,
       because each macro's enable pins still select the accesses. The
       mutant check replaces such a mutant, since it changes only a
       macro's pins while idle. Only the power figure shows it, and that
       figure has no limit.
     - minor
     - Not made, because the testbench is locked. The case stands in the
       pending list (``bank_gate_open``) with the assertion that would
       catch it: each macro clock pin rises only in a cycle in which its
       ``ce``, ``ren`` or ``wen`` is high.
     - Simulator runs of the bank testbench on that copy, and on a copy
       with the sharer enables tied low, which failed every run
       (/var/cache/grout-dir/h21-review/stuck-open). Not covered in the
       testbench.
   * - G4
     - The pending row ``bank_mutant_7`` says that mutant 7 (the dirty
       macro's write clock inverted) survives. With the gated write
       clock, the mutant writes with the next cycle's enable and data,
       and ``reset_repeat`` now catches it. The row is out of date.
     - minor
     - The row is removed from the pending list. Survivor 94 remains and
       its row still holds, because its logic is not part of this
       change.
     - Mutants of the sign-off run on the release 2.1 RTL, 30 of 30 and
       19 of 20 caught (/var/cache/grout-dir/h21-review/so-bench), and
       the same in route-10 at both grades.
   * - G5
     - Section 11.1 still says that the clock gates sized by the tree
       builder may be SLVT and that in the bank only clock gates are
       SLVT, which the bar of release 2.1 no longer allows. Section 6.8
       says the tree builder picked SLVT gates throughout the bank, but
       ``u_dirty.u_output_gate`` is an LVT ICGx3 in route-9.
     - minor
     - Sections 11.1 and 6.8 are corrected: 15 of the bank's 16 gates
       were SLVT in route-9, and the bank bars SLVT gates from release
       2.1.
     - Route-9 power instance list of the bank. The own target check of
       checks-10 counts no SLVT cell in the bank.

8 Release 2.2
=============

Release 2.2 restores two checks of release 2.1 that were weaker than the
specification and the integration notes state. The constraints and the
workload run of release 2.1 were set against those documents, and each
finding below was shown on a case. A finding is moderate when a check
claimed in the documents did not run as stated. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Section 11.2 gives the bank's macro inputs 55 ps of hold with the
       10% derate of a typical-only view, and the integration notes
       (sections 4 and 9.1) say that the SRAM macros are timed under a
       10% derate at every corner. The constraints derated the macros
       with ``-cell_delay`` alone, which widens their clock-to-read-data
       arcs but no timing check. A flip-flop into ``fakeram_256x128``
       ``we_in`` kept the view's 50 ps setup and 50 ps hold requirement
       at SS and FF, in the layout flow, the sign-off runs and the flat
       check.
     - moderate
     - The constraints add ``-late 1.10 -cell_check`` (setup) and
       ``-early 1.10 -cell_check`` (hold) on both macros' library cells.
       An early check factor below 1 would shorten the hold window. Every
       level was laid out again and signed off at both grades.
     - ``make macro-window PNR=openroad`` on the bank of route-11 (and
       route-12, the same layout): at sharer macro 0's
       ``we_in`` the library setup and hold requirement is 55.0 ps at SS
       and FF under the committed constraints, and 50.0 ps under those
       of bc51d56 on the same layout. Worst of the 694 macro inputs:
       hold +18.2 ps at FF, setup +111.2 ps at SS at 937.5 ps. Slack
       checks of all six configurations in route-11.
   * - C2
     - Integration notes section 5 gives the packet-lane credit return at
       which a lane sustains one packet per cycle and says that the
       workload run confirms it. The workload run pulsed every packet
       credit 2 cycles after its packet, and no run measured the rate at
       the stated return. The stated return itself was 6 cycles, one more
       than the RTL sustains: the block takes a credit into use three
       cycles after its pulse, and at a 6-cycle return a lane carries 8
       packets in 9 cycles.
     - moderate
     - The locked testbench's packet phase now returns each credit 5
       cycles after its packet, and the integration notes give the
       three-cycle use and the 5-cycle return. The RTL is unchanged.
     - Workload run of the top's and the engine's benches at both grades
       in route-11: 2000 packets per kcycle. Mutants of the top and the
       engine at both grades in route-11.
