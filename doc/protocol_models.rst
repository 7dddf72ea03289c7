.. ===========================================================================
.. protocol_models.rst : Murphi models of the release protocol and bank pipe
.. ===========================================================================

==============================
GROUT-DIR protocol models
==============================

1 Models
========

Two Murphi models check the release protocol before its RTL is trusted.
``protocol/messages.m`` follows the messages between cores, the mesh stop,
the banks, the release engine and the sharers, one message at a time.
``protocol/bank_pipe.m`` follows one bank's sharer read-modify-write
pipeline cycle by cycle. Both are checked with the Rumur model checker
(Debian package ``rumur``), whose generated C is compiled with ``-O2
-mcx16`` and run on four threads. ``make model`` runs every model and
fault copy of section 5 with a time-out of five minutes each. It is not
part of CI. The runs whose names begin with ``messages_zero_enable`` check
the rule of release 1.2 for stores with no byte enables.

2 Message model
===============

2.1 Contents
------------

The model holds the stores, REGISTER, RELEASE and ACK messages on their way
through the mesh stop, and the INVALIDATE, UPDATE and COMPLETE packets on
their way back. The directory side holds the open epoch, the state and
dirty lines of each epoch, the sharer vectors, one registration queue per
bank, the release contexts in admission order, the release queue, the
expander and the east packet credits. A message that its receiver does
not expect in its current state stops the check with an error.

The following table gives the sizes of the message model.

======================== ======= =================================================
item                     size    note
======================== ======= =================================================
tiles                    3       tile 0 writes line 0, tile 1 writes line 1,
                                 tile 2 shares both lines, every tile releases
lines                    2       one in each of two banks
release contexts         2       3 in the run ``messages_bind``
epochs                   2       see section 2.4
east packet credits      2       shared by both east lanes
======================== ======= =================================================

2.2 Properties
--------------

Each property is an assertion in the model, named by the word it starts
with.

============= ==================================================================
property      check
============= ==================================================================
ownership     when COMPLETE issues, no tile holds a copy that lacks a store
              which the releasing core posted before its RELEASE
data          when COMPLETE issues, every store that the core posted before
              its RELEASE has reached the scratchpad, so a tile that reads
              after the COMPLETE (through the scratchpad or after its
              notification) sees the store
order         COMPLETE issues only after the walk is done and every packet of
              the release has left the expander and been acknowledged, and
              releases complete in admission order
deadlock      from every reachable state, a state with no release in flight
              is reachable (a Rumur liveness property), and no lane message
              ever finds its queue full
============= ==================================================================

The following messages are unexpected and stop the check: an INVALIDATE to
a tile that is not registered for the line, a COMPLETE to a tile with no
release in flight, an ACK for a free context or for a context with nothing
outstanding, a packet without an east credit, and an epoch that reopens
before its walk has ended. Cover properties show that the checked
states include a release waiting for an epoch, an ACK taken while the east
credits are zero and a walk held by the registration fence. With two
contexts a release also waits in the release queue, and with three a
release completes behind the walk of an older one.

2.3 Modelling decisions
-----------------------

Data is abstracted to one state per copy (none, fresh or stale). A copy
becomes stale when a store to its line reaches the scratchpad. UPDATE
packets carry no data, so a sharer that holds a copy refreshes it by
reading the scratchpad when the UPDATE arrives. An INVALIDATE drops the
copy and the registration, and the sharer must register again before it
reads.

The policy is not held as a register. Each sharer operation takes either
packet type freely, which covers a POLICY write at any time, since the
clear and the packet type both follow the one sample.

A store is written to the scratchpad four cycles after the west pins,
while the first sharer read of an epoch comes at least nine cycles after
its close. The model does not count cycles, so the engine issues a sharer
operation of an epoch only when no store of that epoch is still in the
store pipe.

The mesh stop delivers messages in any order, apart from the two
obligations of the interface specification (section 9). East packets are
delivered in any order too, so an UPDATE can reach a sharer after a later
INVALIDATE. A sharer therefore takes an UPDATE in any state, while an
INVALIDATE in a state other than registered stays an error. The check
shows that this error is unreachable.

From release 1.2 a store whose byte enables are all low marks no line
(interface specification, section 6.1). The run ``messages_zero_enable``
lets a writer post either kind of store. A store with no enables goes
through the mesh stop and the store pipe as any other, marks no line at
the west pins and makes no copy stale when it reaches the scratchpad.
The base run ``messages`` posts only stores with enables, and its state
count is that of release 1.1.

A walk ends only once no store of its epoch is still in the store pipe.
The specification gives a clean epoch's COMPLETE no fixed latency, so
this rests on the RTL's timing: in the release 1.2 bench run
``zero_single`` the COMPLETE of a release whose epoch saw only a store
with no enables left the east pins 8 cycles after the RELEASE, as a clean
epoch's did, while every store leaves 4 cycles after the west pins. Before
release 1.2 the rule changes nothing, because every store in the pipe has
marked its line and the engine does not clear that mark before the pipe
is empty. The bench measures this order in that run only and does not
assert it, and section 5.6 shows what the model finds without it.

The fence is modelled by marking every queued registration at a close,
and a walk read of epoch e waits while a marked registration of its bank
is unmerged. The count that carries the fence in the RTL is checked in the
bank model. Walks end in the order of the closes, and a core posts no new
store while its own release is in flight.

2.4 What is left out
--------------------

The model has two epochs instead of four. The number of epochs matters
only through the test whether the epoch after the open one is free. That
test fails once every epoch but the open one has a walk pending, which
takes two contexts with two epochs but four contexts and four tiles with
four epochs. Two epochs therefore reach the waiting and binding cases
that four epochs reach, within the time limit. One sharer per line is
modelled, because two merges to one line are a bank pipeline case
(section 3). The AHB side, the resets, the event counters, dropped ACKs
of a faulty sharer, unknown message types and the bank order within a
line's packets are left out.

3 Bank pipeline model
=====================

3.1 Contents
------------

Each rule firing of the bank model is one clk cycle. The inputs of the
cycle are chosen freely: a registration at the west pins, an epoch close
and the engine's next walk step. The model holds the tables below, which
follow the interface specification (section 11.1).

========================= ===============================================================
table                     content
========================= ===============================================================
slot table                macro 0 reads on even cycles and writes on odd cycles, macro 1
                          the other way round
read stage                operation whose read the macro captured at the last edge
read register             vector after the one-deep bypass, source of ``sresp_vector``
write register            merged vector, written at the macro's next write slot
registration queue        bank queue with its credits, plus the top's queue of
                          registrations counted at the west pins and not yet sent
sharer operation queue    operations from the engine with their credits
fence                     per epoch, the merges still owed to the last close of that epoch
priority                  per macro, merge first or walk first, toggled on each
                          contested slot
========================= ===============================================================

A bank starts at most one operation per cycle, on a macro whose read slot
it is. While the head sharer operation waits on the fence, merges take
every slot. The bypass substitutes the write register for the macro
output when the operation in the read stage has the same line as the
write register. No other stall or bypass is modelled.

The following table gives the sizes of the bank model.

============================ ======= ==============================================
item                         size    note
============================ ======= ==============================================
sharer macros                2       one of each slot parity
lines                        3       lines 0 and 2 on macro 0, line 1 on macro 1
sharer vector bits           1       see section 3.4
epochs                       2
registration credits         2       with one more registration queued at the top
sharer operation credits     1
============================ ======= ==============================================

3.2 Properties
--------------

The model keeps a sequential vector per line, which is updated at the
start of each operation as if the operation took effect at once.

============= ==================================================================
property      check
============= ==================================================================
data          the read register of every operation equals the sequential
              vector at its start, and a line with no operation in flight
              holds the sequential vector. A clear therefore never removes
              the bit of a later registration, and a walk read returns
              every bit merged before it
order         no walk read of epoch e starts while a registration counted at
              the last close of e is unmerged. This is checked against a mark
              on each registration and not against the fence count
deadlock      neither queue head loses a contested slot twice in a row, and
              from every state a state with empty queues and no walk is
              reachable
============= ==================================================================

Each write is also checked to fall on its macro's write slot. Three cover
properties show that the checked states include a walk read waiting on
the fence, a bypass between two operations of one line and a merge that
follows a clearing walk read of its line.

3.3 Modelling decisions
-----------------------

A merge counts as started when its read is issued, which is the count
that the fence compares. An operation waits on the fence when it is at
the head of the sharer operation queue and its epoch owes merges. The
close of an epoch is applied in the bank before any sharer operation of
that epoch arrives. The top sends the close in the cycle in which it sends
the release to the engine, which puts the close about six cycles ahead of
the first sharer operation.

3.4 What is left out
--------------------

The model has one vector bit. Every operation treats each bit alike (a
merge sets one bit, a clear clears all of them and a read returns all of
them), so a merge of another tile acts on the modelled bit as a read and
write-back without change, and a lost or stale write shows on one bit as
well as on many. Two macros of the same parity are not modelled, so the
priority between two heads that want different macros in the same slot
is not checked. The model keeps the difference between started merges
and ``close_count`` instead of the two 16-bit counts. At most 36
registrations can be counted and unmerged at once (32 at the top and 4 in
the bank), far from the 32,768 at which the signed compare would wrap.
Credits return at the edge of the cycle that frees the entry. The clear
sweep after reset, the marks and the dirty macro are left out.

4 Results
=========

The following table gives one run of ``make model`` with Rumur 2025.02.02,
four threads per verifier and two verifiers at a time (``make model
-j2``), on a 15-core host that a layout run shared. A failing run stops
at its first error, and its state count changes from run to run because
the four threads search in parallel.

==================================== ============ ========== ===================================
run                                  states       time (s)   outcome
==================================== ============ ========== ===================================
messages                             918,076      29         no error, every cover hit
messages_bind                        3,828,276    135        no error, every cover hit
messages_zero_enable                 1,519,052    49         no error, every cover hit
bank_pipe                            3,218,306    130        no error, every cover hit
messages_no_release_order            1,694        0          data fails (section 5.2)
messages_no_register_order           32,508       0          ownership fails (section 5.3)
messages_no_late_fence               42,187       1          ownership fails (section 5.1)
messages_zero_enable_early_complete  1,885        0          data fails (section 5.6)
messages_zero_enable_writes          25,249       0          ownership fails (section 5.7)
bank_pipe_no_bypass                  674          0          data fails (section 5.4)
bank_pipe_no_fence                   378,830      1          order fails (section 5.5)
==================================== ============ ========== ===================================

Two cover properties of ``messages_zero_enable`` show that the checked
states include a sharer that holds a fresh copy of a line which a store
with no enables has reached, and a walk of an epoch that only such stores
reached.

The liveness property takes most of the time of a passing run, after the
safety search has ended. Every run stays under the five-minute limit, the
longest by a factor of about two.

5 Counterexamples
=================

5.1 Registration during the store pipe
--------------------------------------

The message model without the late registration fence describes the
interface specification as written, and it fails on ownership. Tile 1
stores line 1 and releases. The store reaches the west pins, and the
RELEASE closes epoch 0. A REGISTER of line 1 from tile 2 then reaches the
west pins, so it is not fenced, and tile 2 reads line 1 from the
scratchpad while the store is still in the four-cycle store pipe. The
store reaches the scratchpad and tile 2's copy is stale. The walk reads
the vector of line 1 before tile 2's registration is merged, which the
specification allows, so tile 2 gets no packet and COMPLETE issues while
tile 2 holds stale data.

The window is four cycles long, from the RELEASE's cycle until its last
store has left the east pins, and it opens only when the bank's
registration queue delays the late merge past the walk read. The model
closes it by fencing every REGISTER that reaches the west pins while a
store of a closed epoch that has not been walked is still in the store
pipe. In the RTL this means that ``close_count`` counts the registrations
that reach the west pins up to four cycles after the close. The close then
reaches the bank about four cycles later, still before the first sharer
operation, and the fence delays no walk when no registration is queued.

5.2 RELEASE ahead of its store
------------------------------

Without the obligation that a RELEASE follows its core's stores, the
model fails on data. Tile 0 posts a store to line 0 and a RELEASE, and
the RELEASE reaches the west pins first. Epoch 0 closes with no dirty
line, its walk ends at once and COMPLETE issues while the store is still
in the mesh stop. The store then lands in epoch 1, and a reader after the
COMPLETE sees the old line.

5.3 Read ahead of its REGISTER
------------------------------

Without the obligation that a REGISTER reaches the west pins before the
tile reads, the model fails on ownership. Tile 2 sends a REGISTER of
line 0 and reads the line before the REGISTER arrives. Tile 0's store
and RELEASE reach the west pins, the walk reads an empty vector for
line 0 and COMPLETE issues while tile 2 holds a copy without the store.

5.4 Bank without the bypass
---------------------------

Without the bypass, the bank model fails on data within eight cycles. A
merge of line 0 is read on an even cycle and written three cycles later.
A walk read of line 0 on the next even cycle reads the macro before that
write, and its read register holds the vector without the new bit.

5.5 Bank without the fence
--------------------------

Without the fence, the bank model fails on order. Registrations are
queued at the top and in the bank when the epoch closes, and the walk's
first read of that epoch starts on its slot before the last of them is
merged.

5.6 COMPLETE ahead of a store with no enables
---------------------------------------------

With stores that have no enables and without the rule that a walk waits
for the store pipe, the message model fails on data. Tile 0 posts a store
with no enables to line 0 and a RELEASE. The store reaches the west pins
and marks nothing, the RELEASE closes an epoch with no dirty line, its
walk ends at once and COMPLETE issues while the store is still in the
store pipe. The store changes no byte, so no reader can see the
difference, but the order of release 1.1, in which a core's stores reach
the scratchpad before its COMPLETE, would then hold only by the RTL's
timing (section 2.3).

5.7 A store with no enables that changes its line
-------------------------------------------------

The release 1.2 rule is safe only because such a store changes no byte.
In the fault copy ``messages_zero_enable_writes`` the store marks no line
and still makes the sharers' copies stale, and the model fails on
ownership: tile 2 holds line 0, tile 0's store with no enables reaches
the scratchpad, and COMPLETE issues with no packet to tile 2.

6 Directed tests
================

Each counterexample becomes a directed test of the top-level testbench.
Cycle numbers count from the RELEASE on the west pins in cycle 0.

===== ================================================================ =========================================
test  stimulus                                                         expected
===== ================================================================ =========================================
T1    Tile W stores line L (bank 0) in cycle 0 and sends RELEASE on    with the change of section 5.1, tile S
      lane 0 in cycle 0. Eight REGISTERs to other lines of bank 0      gets a packet for L from this release
      arrive in cycles -4 to -1 to fill the bank's queue. Tile S       for every k from 1 to 4. For k of 5 or
      sends REGISTER of L on lane 1 in cycle k, for k from 1 to 6 in   more the packet is optional
      separate runs
T2    Tile W stores line L in cycle 0 and sends RELEASE in cycle 0,    cycle 0: the sharer gets a packet and
      with one sharer registered. In a second run the store comes in   COMPLETE follows its ACK. Cycle 1: the
      cycle 1                                                          store is in the next epoch, COMPLETE
                                                                       comes without a packet for L
T3    Tile S sends REGISTER of L on lane 1 in the RELEASE's cycle,     S gets a packet for L in the first run.
      with the RELEASE on lane 0 and a store to L in cycle -1. In a    In the second run the packet is optional
      second run the REGISTER comes in cycle 1                         (T1 covers the guaranteed window)
T4    Two REGISTERs of one line in an INVALIDATE region from tiles A   the first walk sends packets to A and
      and B in consecutive cycles, a store to the line and RELEASE.    B, the second walk sends none to them.
      Tile C registers the line in cycle k, for k from 6 to 16 in      C gets exactly one packet over the two
      separate runs, so that its merge falls before, next to and       releases
      after the walk's read. A second store and RELEASE follow once
      the first COMPLETE has arrived
T5    Eight REGISTERs of one line from eight tiles in cycles -4 to     every one of the eight tiles gets a
      -1, a store to that line in cycle -1 and RELEASE in cycle 0      packet before COMPLETE
===== ================================================================ =========================================

The release 1.2 cases of sections 5.6 and 5.7 are covered by the release
1.2 bench runs as follows. Every store is compared at the east pins with
its byte enables and a latency of exactly 4 cycles, so a store with no
enables leaves with all enables low and changes nothing (5.7). The run
``zero_single`` (a store with no enables alone in its epoch, on each bank,
in the RELEASE's cycle and two cycles before it) checks that no packet is
sent and that the release completes no later than a clean one, and its
trace gives 8 cycles against the store's 4 (5.6); that order is not an
assertion of the bench.

T2 and T3 fix the boundaries of the two neighbour obligations, and the
testbench's mesh stop model must never break them. T1 holds only once the
specification covers the late registrations of section 5.1.
