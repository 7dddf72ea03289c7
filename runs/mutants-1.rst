=====================================================================
mutants-1: the engine's random seeds and its surviving mutants
=====================================================================

The engine is judged by the top's testbench, which runs with the engine
in place (``dut.u_engine``). Its bench list in designs/grout_engine.json
and designs/grout_engine_1067.json has twelve runs, three of them random
runs with seeds 1, 8 and 11. In route-9 (commit 8e0e8cc) the sign-off
command caught 27 of the 30 drawn engine mutants at 937.5 MHz and 26 of
30 at 1066.7 MHz, and 20 of 20 in control at both. Both grades draw the
same 30 mutants. Only the traffic differs, because the bench derives its
timing from the clk period that it is given.

No sign-off run was made for this record. It reads the history of the
bench list, the mutant reports of route-9
(signoff/grout_engine/mutants and signoff/grout_engine_1067/mutants in
that run's build folder) and the RTL. The survivors were then tried on
hand-made copies of the RTL of 8e0e8cc in a scratch folder. Nothing in
rtl/ or tb/ was changed.

How the seeds were chosen
=========================

The bench list changed in four commits.

======== =================================================================
commit   change to the engine's bench list
======== =================================================================
752ff37  the first design description runs the workload alone
6abd804  every run of the bench, with random seeds 1, 2 and 3, because
         the partitions' mutants had only the workload run to catch them
f34adb9  grout_engine_1067.json is added with the same list for the
         release 2.0 base
c6bac64  seeds 2 and 3 are replaced by 8 and 11 in both descriptions
======== =================================================================

The message of c6bac64 gives the reason::

    With the locked bench's store mix (12% of random stores with no
    enables, 12% with one), random seeds 1 to 3 caught 25 of the engine's
    30 drawn mutants, under the bar of 26 (CI on d74d757). Replaying the
    drawn mutants on the bench's random runs of seeds 4 to 40 found seed 8
    reaching mutant 23 and seed 11 reaching 14 and 13; with seeds 1, 8 and
    11 the replay catches 27 of 30 at 1066.6 ps and 26 of 30 at 937.5 ps,
    20 of 20 in control at both. The seeds were chosen by these results.

Run route-8 adds that the first attempt on d74d757 stopped at 25 of 30
at the 937.5 MHz grade, because seeds 1 to 3 no longer reached mutants
14 and 23. CI runs the mutants of the 937.5 MHz configuration alone.
Route-8 and route-9 then measured the figures that the replay had
predicted.

The seeds were therefore picked by their score against this draw. They
were not fixed before the draw. The history does not show the period at
which seeds 4 to 40 were replayed, nor how each seed scored, because no
log or record of the replay was committed. It also does not show whether
any seed reached mutants 6, 26 or 28.

The bar
=======

Neither signoff/grout_engine_1067.limits.toml nor its locked copy (the
two are the same) sets a mutant limit. The file holds the kit, the cell
count, the IR limit, the clocks and the routing layers, so the sign-off
command's defaults apply. ``signoff help limits`` gives them as::

    mutants_percent = 85 (or higher): mutants caught, of 30 over all modules
    control_mutants_percent = 70 (or higher): mutants caught, of 20 more in control logic

The route-9 report of grout_engine_1067 reads::

    86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

26 of 30 is the least count that passes, since 25 of 30 is 83.3%. One
more survivor at 1066.7 MHz fails the engine's sign-off at that grade.

Survivors
=========

The verdicts of the two grades differ only in mutant 23.

====== ============================== ============================== ===========
mutant 937.5 MHz (grout_engine)       1066.7 MHz (grout_engine_1067) proof
====== ============================== ============================== ===========
6      survived                       survived                       not equal
23     caught by random seed 8        survived                       undecided
26     survived                       survived                       not equal
28     survived                       survived                       undecided
====== ============================== ============================== ===========

The proof column is the sign-off command's own attempt to show each
mutant harmless. It starts from zeros with free inputs, and for 6 and 26
it found a difference at an output in the third cycle. Mutants 6, 26 and
28 therefore survive at both grades, and 23 at 1066.7 MHz alone. The
failing run of mutant 23 at 937.5 MHz reads::

    ERROR cycle 5027: packet for line 125 to tile 31, which never registered

Each survivor's mutated line, its effect and the input case that a test
needs are listed below. Lines are given as {bank, dirty word, position}
(line number 256 x word + 4 x position + bank, as ``line_of`` in the
bench).

====== ======================================= ======================================= ===========================================
mutant mutated line                            what it changes                         input case
====== ======================================= ======================================= ===========================================
6      engine_completion.v:92,                 the offset is 9 bits wide and bit 8 is  any release's COMPLETE. The mutant cannot be
       ``packet_tag <= tags[8*complete_context always 0 with 32 contexts. Inverted,    caught while the bench runs in the sign-off
       +: 8];``, bit 8 of the offset inverted  the offset falls outside ``tags``, so   command's two-state simulator (see below)
                                               the COMPLETE's tag is undefined
23     engine_bit_rank.v:34,                   in bank 1's next-vector search          in bank 1, a vector whose last sharer pairs
       ``add_saturated[0] = low[0] |           (``bank_queue[1].u_queue.u_find_next``) with the next vector of the bank, while no
       high[0];``, ``vector[23]`` held at 0    tile 23 drops out of its group's count. other bank is eligible and both packet lanes
                                               When tile 23 is the lowest sharer and   have credit. The next vector has tile 23 as
                                               another sharer is above it, the first   its lowest sharer and a sharer above 23.
                                               index becomes 23 OR that tile, and that Example: {1, 0, 0} with 9 sharers, then
                                               tile is dropped from the rest           {1, 0, 1} with tiles 23 and 24, one RELEASE
26     engine_bit_rank.v:35,                   in bank 2's line finder                 a dirty word of bank 2 whose highest dirty
       ``add_saturated[1] = low[1] | high[1] | (``finder[2].u_finder.u_find``) line 59 line is at position 59. Only the timing of
       (low[0] & high[0]);``, ``low[0]`` held  alone counts as two, so a word whose    the walk changes, which the specification
       at 1 at position 59                     last dirty line is 59 finishes one      does not bound. No case that a test can
                                               cycle late. The lines and packets are   judge was found
                                               the same
28     engine_expander.v:183,                  after a vector of bank 0 or 2 finishes  banks 0 and 1 (or 2 and 3) with vectors
       ``priority_bank <= chosen + 2'd1;``,    with no started follow-up, priority     queued at once. The order between banks is
       bit 0 held at 0                         stays with that bank instead of moving  free (interface specification, section
                                               on. Banks 1 and 3 wait until 0 and 2    6.3), so a test that keeps to the
                                               are empty or serve as the other bank    specification must accept both orders
====== ======================================= ======================================= ===========================================

Mutant 6 is not reachable by any bench change while the bench runs in
the sign-off command's simulator (Verilator). Its mutated netlist writes
the select as ``tags[$signed({bit8, complete_context, 3'h0}) +: 8]``. A
small module with the same select gave the right tag in Verilator for
contexts 0, 7, 14, 21 and 28, with the warning "Bit extraction of
var[255:0] requires 8 bit index, not 9 bits", because the top bit of the
index is dropped. In the four-state simulator the same select reads unknown, and
the latency run fails on its first COMPLETE::

    ERROR cycle 536: COMPLETE b25a000000000000, expected context 0 tile 100 tag 1

It failed the same way at 1.0666 ns (cycle 523).

Mutant 23 is reached by a directed case. Line {1, 0, 0} with sharers 100
to 108 and line {1, 0, 1} (line 5) with sharers 23 and 24 were stored
and released from tile 120. The RTL sends tile 108's packet and tile
23's in cycle 486 and tile 24's in cycle 487. The mutant sends line 5
to tile 31 in cycle 486 and never sends tile 24's packet::

    ERROR cycle 486: packet for line 5 to tile 31, which never registered

The same case failed at 1.0666 ns (cycle 475). Seed 8's traffic reaches
this pairing at 1.0666 ns and misses it at 0.9375 ns, which is why the
grades differ.

For mutant 26, word_done feeds only the walker's count of reserved
words of bank 2 (four at most). That count gates bank 2's next dirty-word
read (``b2_walk_valid``) and the walk's end. The end also waits for
every vector to be expanded, which comes later. Two probes stored 16
words of bank 2, one with only line 59 dirty in each word (16 lines) and
one with lines 56 to 59 in each word (64 lines), one sharer per line.
RTL and mutant sent the same packets in the same cycles (30 and 123
cycles from the first to the last packet) at both periods. The lost cycle
is hidden there by the bank's slots and the expander's reservations. The
engine's ``b2_walk_`` pins were not examined. A test could catch this
mutant only by timing bank 2's dirty-word reads, and the specification
states no such rule.

For mutant 28, 16 lines of word 1 in each bank, with two sharers each,
were released while both packet lanes were held without credit for 120
cycles, so every bank's queue filled. The RTL then served the banks in
turn (0, 1, 2, 3 for each line). The mutant served four lines of bank 0,
one of bank 1, four of bank 2 and one of bank 3, and so on. Both sent
the same 128 packets in the same 162 cycles, and the bench passed both.

Lane 1 and a count of one
=========================

Run classes-1 and the README say that the bench catches a counter in
which lane 1 also takes the last packet at a count of one only
indirectly. The ordering run stops as not idle after 8,000 cycles.
classes-1 adds that no directed case has both lanes acknowledge a count
of one. The locked bench does have such a case, in its ordering run since
its first commit (9b94e8d, "Both lanes ACK one context whose count is
one"). It holds the ACK of a one-packet release and sends it on both
lanes in one cycle, and it expects one dropped ACK.

What is indirect is the detection. On a copy of engine_ack_counters.v
with ``~(ack0_hit & count_one)`` removed from ``taken1``, both ACKs are
taken, so the count steps from 1 down by two and its zero flag never
sets. The release never completes, and the run fails only when it next
waits for idle::

    ERROR cycle 14597: not idle after 8000 cycles: 1 releases in flight, credits 16 16 16, 0 held

That was at 0.9375 ns, and at cycle 14586 at 1.0666 ns. The ERRORS
count, which would show the missing drop, is read only at the end of
the run, which is never reached. A direct test would wait a bounded
number of cycles for the COMPLETE after the two ACKs and read
ERRORS.ack_count at once.

How the cases were tried
========================

The RTL, bench, design descriptions and macro models of 8e0e8cc were
taken into a scratch folder. Each survivor was made by hand from the
sign-off command's description. Mutants 23 and 26 are limited to their
own instance by a parameter. A plain clock gate model (latch and AND)
and a sharer macro model with plain writes stand in for the kit's
cells. With the sign-off command's simulator, Verilator, the bench list
reproduced the sign-off's verdicts for all four copies. The unmodified
copy's random runs gave the sign-off's cycle counts at 0.9375 ns
(seeds 1, 8 and 11: 6683, 8350 and 7992 cycles).

====== ============== ============== ===========================================
mutant bench list at  bench list at  directed case in the four-state simulator
       0.9375 ns      1.0666 ns
====== ============== ============== ===========================================
none   12 pass        not rerun      every probe, the latency run and the
                                     ordering run pass at both periods
6      12 pass        12 pass        the latency run fails on the COMPLETE tag
23     12 pass        seed 8 fails   {1, 0, 0} then {1, 0, 1} fails at both
                      at cycle 5027  periods
26     12 pass        12 pass        two probes of bank 2 give the same packets
28     12 pass        12 pass        held lanes give another bank order and
                                     the same packets
====== ============== ============== ===========================================

The directed cases were added as an extra run to a scratch copy of the
bench and were run only in the project's four-state simulator, whose
random draws differ from Verilator's. They are not committed and belong
in tb/ only in a job in which the bench may change.

Not run or not established
==========================

- No sign-off run. The verdicts above are the sign-off's from route-9.
  Scratch runs only reproduce them.
- Mutant 26 was not shown to change any output that the specification
  bounds, and the engine's ``b2_walk_`` pins were not compared cycle by
  cycle. Mutant 28 changes only an order that the specification leaves
  free. Both are expected to stay survivors. If a directed case in the
  bench catches 23 under the sign-off command as it did here, the engine
  will have 27 of 30 at both grades, one above the bar.
- Mutant 6 stays a survivor while the sign-off command simulates in two
  states.
- Under the four-state simulator, the unmodified RTL fails the bench's
  random run with seed 11 at both periods. It stops as not idle with two
  releases in flight and credits 16 16 16. From a random two-state start
  it passes at 0.9375 ns. The cause was not found. It may be unknowns
  that the four-state run keeps, the scratch models of the clock gate and
  sharer macro, or a fault that the two-state start hides. Because that
  simulator draws other random traffic, this run is not the sign-off's
  seed 11.
- The unmodified copy was not rerun under Verilator at 1.0666 ns.
  route-9 passed it there.
