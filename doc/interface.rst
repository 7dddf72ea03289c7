.. ===========================================================================
.. interface.rst : GROUT-DIR ports, messages, registers and rules
.. ===========================================================================

=====================================
GROUT-DIR interface specification
=====================================

1 Overview
==========

GROUT-DIR is the write-tracking directory of one tile. Remote stores enter
at the west edge and leave at the east edge towards the tile's 256 KiB
scratchpad four cycles later. On the way, the directory marks each store's
64-byte line dirty in the open release epoch. Sharer registrations set one
bit of a 128-bit sharer vector per line. A release request closes the open
epoch. The release engine then walks the epoch's dirty lines, sends an
INVALIDATE or UPDATE packet to every sharer of each line, counts the
acknowledgments and sends COMPLETE to the requester when every packet has
been acknowledged.

Every port on the clk side is sampled and driven on the rising edge of
clk. Valid signals and credits are active high. A credit is a one-cycle
pulse that stands for one message.

2 Address map
=============

A store carries the address of a 32-byte granule, which is byte address
bits 17:5. The following table gives the fields that the directory derives
from the 13-bit granule address ``addr`` of a store and from the 12-bit
line number ``line`` of a registration.

============== ================= ================================
field          from a store      from a line number
============== ================= ================================
line           ``addr[12:1]``    ``line[11:0]``
bank           ``addr[2:1]``     ``line[1:0]``
index in bank  ``addr[12:3]``    ``line[11:2]``
region         ``addr[12:9]``    ``line[11:8]``
============== ================= ================================

Inside a bank the sharer macro is ``index[1:0]`` and its word is
``index[9:2]``. The dirty bitmap word is ``{epoch[1:0], index[9:6]}`` and
its bit is ``index[5:0]``. The dirty word number ``index[9:6]`` equals the
region, so one dirty word covers the lines of one region in one bank.

3 Top-level ports
=================

3.1 Clocks, resets and scan
---------------------------

The top level ``grout_dir`` has the following clock, reset and test ports.

=============== ===== ======= ====================================================
port            dir   width   description
=============== ===== ======= ====================================================
clk             in    1       mesh clock, 937.5 or 1066.7 MHz by speed grade
rst_n           in    1       clk-domain reset, asynchronous assert, low active
hclk            in    1       AHB clock, 250 MHz, asynchronous to clk
hresetn         in    1       hclk-domain reset, asynchronous assert, low active
scan_en         in    1       scan shift enable
scan_mode       in    1       scan test mode, bypasses the reset synchronizers
scan_in         in    16      scan chain inputs
scan_out        out   16      scan chain outputs
=============== ===== ======= ====================================================

The chains are assigned as follows.

======== ===== =================================================================
chains   clock contents
======== ===== =================================================================
0 to 5   clk   the release engine's chains 0 to 5, through its own scan pins
6 to 14  clk   the top's clk flip-flops, with the eight bank chains as segments
15       hclk  the top's hclk flip-flops
======== ===== =================================================================

A bank chain enters at the bank's ``scan_in`` pin and leaves at its
``scan_out`` pin, and each of the eight lies on exactly one of chains 6 to
14. Placement decides which top chain takes which bank chain, and the
stitched netlist gives that assignment, the order of the flip-flops and
the parity of each chain. The chains are stitched after placement. In the
RTL ``scan_out[15:6]`` and the banks' ``scan_in`` pins are tied low, and
the banks' ``scan_out`` pins are left open.

3.2 West edge
-------------

The west ports connect to the adjacent mesh stop.

=============== ===== ======= ====================================================
port            dir   width   description
=============== ===== ======= ====================================================
w_st_valid      in    1       posted store valid
w_st_addr       in    13      granule address (byte address bits 17:5)
w_st_data       in    256     store data
w_st_be         in    32      byte enables
w_st_src        in    7       source tile
w_st_credit     out   1       store credit pulse
w_ln0_valid     in    1       lane 0 message valid
w_ln0_data      in    64      lane 0 message
w_ln0_credit    out   1       lane 0 credit pulse
w_ln1_valid     in    1       lane 1 message valid
w_ln1_data      in    64      lane 1 message
w_ln1_credit    out   1       lane 1 credit pulse
=============== ===== ======= ====================================================

3.3 East edge
-------------

The east ports connect to the scratchpad (``e_st_``) and to the mesh
injection port (``e_pk0_``, ``e_pk1_``).

=============== ===== ======= ====================================================
port            dir   width   description
=============== ===== ======= ====================================================
e_st_valid      out   1       store valid
e_st_addr       out   13      granule address
e_st_data       out   256     store data
e_st_be         out   32      byte enables
e_st_credit     in    1       scratchpad credit pulse
e_pk0_valid     out   1       packet lane 0 valid
e_pk0_data      out   64      packet lane 0 data
e_pk0_credit    in    1       packet lane 0 credit pulse
e_pk1_valid     out   1       packet lane 1 valid
e_pk1_data      out   64      packet lane 1 data
e_pk1_credit    in    1       packet lane 1 credit pulse
=============== ===== ======= ====================================================

The directory does not use the source tile of a store, and it does not
leave the east edge.

3.4 North edge
--------------

The AHB-Lite slave port is on hclk. The directory occupies a 4 KiB window
that the interconnect selects with ``ahb_hsel``.

=============== ===== ======= ====================================================
port            dir   width   description
=============== ===== ======= ====================================================
ahb_hsel        in    1       slave select
ahb_haddr       in    12      byte address inside the window
ahb_htrans      in    2       transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite      in    1       write
ahb_hsize       in    3       transfer size, only 3'b010 (word) is legal
ahb_hwdata      in    32      write data, one cycle after the address phase
ahb_hready      in    1       previous transfer done on the bus
ahb_hrdata      out   32      read data
ahb_hreadyout   out   1       slave ready
ahb_hresp       out   1       0 OKAY, 1 ERROR
=============== ===== ======= ====================================================

4 Messages and packets
======================

4.1 West lane messages
----------------------

Both west lanes carry the same 64-bit message format. Bits 63:62 give the
type. Fields that a type does not use are ignored.

========= ======= ========== =========================================
type      63:62   field      bits
========= ======= ========== =========================================
REGISTER  2'b00   tile       61:55 (registering tile)
                  line       11:0
RELEASE   2'b01   tile       61:55 (requesting tile)
                  tag        39:32
ACK       2'b10   tile       61:55 (acknowledging tile, not checked)
                  context    44:40
(unknown) 2'b11   none       dropped and counted as an error
========= ======= ========== =========================================

4.2 East packets
----------------

Both east packet lanes carry the same 64-bit format. Bits that a type does
not use are zero.

============ ======= ========== =========================================
type         63:62   field      bits
============ ======= ========== =========================================
INVALIDATE   2'b00   dest       61:55 (sharer tile)
                     home       54:48 (home tile id, CTRL register)
                     context    44:40
                     line       11:0
UPDATE       2'b01   all        as INVALIDATE
COMPLETE     2'b10   dest       61:55 (requesting tile)
                     home       54:48
                     context    44:40
                     tag        39:32
============ ======= ========== =========================================

A sharer answers every INVALIDATE and UPDATE with exactly one ACK that
carries the packet's context. COMPLETE is not acknowledged.

4.3 Packet type
---------------

The region's policy bit in the POLICY register chooses the packet type: 0
sends INVALIDATE and clears the line's sharer vector as the walk reads it,
1 sends UPDATE and leaves the vector as it is. The policy is sampled once,
when the engine issues the sharer operation for a line. The clear and the
packet type of that line both follow that sample, so a POLICY write during
a walk changes only lines whose sharer operation is issued after the write
has reached the clk domain. At most four lines of each bank have their
sharer operation in flight, so after the write has reached the clk
domain only those lines, and the packets in the top's egress buffers
(four per lane), can still take the old type.

5 Flow control
==============

5.1 Credits
-----------

Every channel uses credits, counted in messages. A sender may send one
message for each credit pulse it has received since reset. The following
table gives the credits and their origin.

========================== =========== ============================================
channel                    credits     origin
========================== =========== ============================================
``w_st_`` (stores)         16          granted by the directory after reset, then
                                       passed on from ``e_st_credit``
``w_ln0_``, ``w_ln1_``     16 each     granted by the directory after reset, then
                                       returned for each message consumed
``e_st_``                  16          the scratchpad's buffer. The directory
                                       holds none: its initial west grants stand
                                       for the scratchpad's entries
``e_pk0_``, ``e_pk1_``     8 each      counters in the directory, loaded when
                                       reset ends
========================== =========== ============================================

The scratchpad and the mesh injection port never pulse a credit for their
initial entries. They pulse a credit only for each entry freed after a
message has arrived. The directory pulses its initial grants on
``w_st_credit``, ``w_ln0_credit`` and ``w_ln1_credit`` one per cycle once
it is ready (section 8.3). Each credit output pulses at most once per
cycle. Credits that fall due in the same cycle are held in a counter and
pulsed in the following cycles.

5.2 Store channel
-----------------

A store on the west pins in cycle 0 is on the east pins in cycle 4. Its
address, data and byte enables are unchanged. A credit pulse on
``e_st_credit`` in cycle 0 reaches ``w_st_credit`` in cycle 4 or later.
One store per cycle is sustained when the credit round trip outside the
directory (from ``w_st_credit`` to the store on ``w_st_valid``, and from
``e_st_valid`` to ``e_st_credit``) is at most 8 cycles.

A store whose 32 byte enables are all low passes like any other store.
It reaches the east pins in cycle 4, takes and returns a credit, keeps
its place in the order of stores and is counted by STORES. From release
1.2 such a store marks no line (section 6.1).

5.3 West lanes
--------------

Every lane message is taken off its lane in the cycle after it arrives.
ACK, RELEASE and unknown messages return their credit within 4 cycles,
later only behind other credits of the lane that fall due. A REGISTER
returns its credit when it leaves the directory's registration queue for
its bank. Each bank's queue holds 32 registrations, enough for every
credit of both lanes, so a lane never stalls. A lane sustains one message
per cycle when its credit round trip outside the directory is at most 12
cycles.

5.4 East packet lanes
---------------------

The engine's packets alternate between the two east lanes, and each lane
leaves one packet per cycle while it has credits. The first packet after
reset takes lane 0. Of two packets issued in one cycle, the earlier in
the order of section 6.3 takes the lane whose turn it is, and the last
packet of a line can share its cycle with the first packet of the next
line, of the same release or of the next. COMPLETE packets take
whichever lane is free, lane 0 first, at most one per cycle. A packet
lane with no credit holds its packets, and the engine then stops issuing
packets. Stores, registrations, acknowledgments and releases are still
accepted.

6 Behaviour at the ports
========================

6.1 Stores and epochs
---------------------

The directory keeps four release epochs. One is open, and every store is
logged in the open epoch at the cycle it reaches the west pins. A store
in the same cycle as a RELEASE belongs to the epoch that the RELEASE
closes. After reset epoch 0 is open and epochs 1 to 3 are free.

From release 1.2, a store whose 32 byte enables are all low is not
logged. It changes no byte of the scratchpad and leaves every sharer's
copy valid, so it marks no line dirty and touches no dirty word of the
epoch. A line that only such stores reached in an epoch gets no packet at
the epoch's release, and a release whose epoch saw only such stores
completes as the release of a clean epoch. The order between such a
store on the east pins and the COMPLETE of its core's release is free,
because the store changes nothing that a reader can see. A store with at
least one byte enable high is logged as before, whatever stores with no
enables reached the same line before or after it. Releases 1.0 and 1.1
log every store.

6.2 Registrations
-----------------

A REGISTER sets bit ``tile`` of the line's sharer vector. Registrations
to one bank are merged in the order in which they reached the west pins,
lane 0 before lane 1 in the same cycle. Each bank merges at least one
registration every other cycle while it has one queued, and two every
three cycles when consecutive registrations go to sharer macros of
alternate parity. The registration hop to a bank holds 4 bank credits
and its credit loop takes 5 cycles, so each group of four registrations
reaches the bank one slot off its macro parity and waits a cycle: four
merges take six cycles at any phase.
Registrations therefore sustain two per cycle over both lanes when they
are spread evenly over the banks.

6.3 Releases
------------

A RELEASE is admitted when the engine has a free release context. Up to
RELEASE_CONTEXTS (32) releases are in flight at once. A RELEASE that
finds no free context waits in the release queue, which holds one entry
per requester tile and admits in arrival order. A tile has at most one
release in flight to the directory, so the queue never overflows. A
release is never refused.

On admission, when no earlier release is waiting for an epoch and the
epoch after the open one is free, the open epoch closes and is bound to
the release, and the next epoch opens with no dirty line. Otherwise the
release waits in its context. When the walk of an epoch ends, the epoch
is free again. If releases are waiting, the open epoch then closes and
is bound to all of them. The oldest of them walks it and the others
complete after it with no packets of their own.

The engine walks one epoch at a time, in the order of the closes. It
reads only the dirty words that a store of the epoch touched. For each
dirty line it reads the sharer vector, clears it for an INVALIDATE
region, and sends one packet to each sharer. The packets of a line leave
in increasing tile order. The lines of one bank are walked in increasing
line order. The order between banks is free.

A release completes once its walk is done, each of its packets has been
acknowledged and every older release has completed. The directory then
sends COMPLETE with the release's tag to the requesting tile. The
release's context is then free, so packets of the next release in that
context can leave before the COMPLETE, which can wait for a lane
(section 5.4).

6.4 Acknowledgments
-------------------

An ACK decrements its context's count of outstanding packets. ACKs are
always accepted, two per cycle. An ACK for a context whose count is zero,
or which is free, is dropped and counted as an error. When both lanes
carry an ACK for one context and the count is one, one ACK is taken and
the other is dropped and counted.

6.5 Fixed latencies
-------------------

The following latencies hold without contention. They are counted from
the cycle in which the message is on the west pins.

================================== ========== ==========
event                              latency    limit
================================== ========== ==========
store to the east pins             4          5
RELEASE to its first packet        16 or 17   18
================================== ========== ==========

The first packet takes 17 cycles when the sharer read waits one cycle for
its macro's slot. A clean epoch's COMPLETE is not a packet of the walk and
has no fixed latency.

7 Ordering and collisions
=========================

This section gives the outcome wherever two requests meet on one address
or resource. Where the outcome is free, the testbench must accept either.

==================================== =========================================
case                                 outcome
==================================== =========================================
store and RELEASE in one cycle       the store belongs to the closing epoch
                                     and its line is walked by that release
RELEASE on lane 1 with REGISTERs     every REGISTER that reached either lane's
queued from lane 0 or lane 1         pins in the RELEASE's cycle or earlier is
                                     merged before the walk reads its line
                                     (the registration fence)
REGISTER up to four cycles after     fenced as well: the new sharer gets a
the RELEASE, same line               packet from this release (section 7.1)
REGISTER five or more cycles after   free: the new sharer may or may not get
the RELEASE, same line               a packet from this release
two REGISTERs to one line back to    both bits are set (the merge bypass)
back
REGISTER and walk on one line in     the walk reads the vector with every
the same bank                        registration that the fence holds for
                                     it, and an INVALIDATE clear never
                                     removes a later registration's bit
RELEASE and REGISTER in one cycle    the REGISTER is before the RELEASE
on the two lanes
two RELEASEs in one cycle            the lane 0 release is the older. When
                                     both close an epoch, the lane 1 release
                                     closes one cycle later and also walks
                                     the stores of that cycle. A RELEASE in
                                     the next cycle closes after the lane 1
                                     release, and whether the stores of its
                                     cycle belong to its epoch or to the
                                     lane 1 release's epoch is free
store and the walk's first read of   a store on the pins in the RELEASE's
its epoch                            cycle or earlier is walked
ACK with nothing outstanding         dropped, ERRORS.ack_count incremented
unknown message type                 dropped, credit returned,
                                     ERRORS.message_count incremented
RELEASE with no free context         waits in the release queue, admitted in
                                     arrival order
RELEASE with no free epoch           waits in its context, bound to the next
                                     close together with every release then
                                     waiting
POLICY write during a walk           section 4.3
zero credits on ``e_st_``            the scratchpad's credits are the west
                                     grants, so no store arrives
zero credits on an east packet lane  packets wait, ACKs, REGISTERs, stores
                                     and RELEASEs are still taken
zero credits on a west lane          the mesh stop sends nothing on it
==================================== =========================================

7.1 Registration fence
----------------------

A store that reaches the west pins in the cycle of a RELEASE is on the
east pins four cycles later. A tile that registers in those four cycles
can read the line from the scratchpad before the store has arrived. Its
registration must therefore be merged before the walk reads the line,
or the tile keeps stale data without a packet. The fence of a close
counts every REGISTER that reaches the west pins up to and including the
fourth cycle after the cycle of the RELEASE (the fifth for the lane 1
release of a pair that both close), or of the epoch's end that causes a
bind. The top takes the counts a fixed number of cycles after each
close, and the lane 1 release closes one cycle later and walks the
stores of that cycle. The top sends ``close_`` to the banks once that
count is known, five cycles after the close, and the close reaches every
bank at least two cycles before the first sharer operation of its epoch.

8 Resets
========

8.1 Reset of clk alone
----------------------

``rst_n`` resets the whole clk domain: the store pipe, the lanes, the
epochs, every release context, the dirty bitmaps (by the epoch summary)
and the clk-side copy of the configuration. The mesh stop and the
scratchpad share ``rst_n``. They send nothing while it is low and start
from the credits that the directory grants afterwards. From the first
clk edge after ``rst_n`` falls until the directory is ready, no credit is
granted and every east valid is low.

While the clk domain is in reset, AHB writes complete at once into the
hclk registers, and AHB reads of clk-side registers (STATUS and the
counters) answer ERROR. A read in progress when ``rst_n`` falls, or one
that starts within 4 hclk cycles after it rises, may answer either way.
AHB reads of CTRL and POLICY answer as usual.
When the reset ends, the hclk side sends every configuration register
across before the directory is ready.

8.2 Reset of hclk alone
-----------------------

``hresetn`` resets the AHB slave and the hclk registers. The clk domain
keeps running with its configuration copy unchanged. When the reset
ends, the hclk registers are loaded from the clk-side copy, and every
AHB transfer waits (``ahb_hreadyout`` low) until that load is done. When
``hresetn`` rises while ``rst_n`` is low, there is no load. Transfers
wait at most until 6 hclk cycles after ``hresetn`` rises, and then
behave as in section 8.1.
While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY.

A configuration transfer in progress when either reset is asserted is
abandoned on both sides. A reset that begins before the directory is
ready after ``rst_n``, or before the load after ``hresetn`` is done, can
leave CTRL and POLICY at their reset values on both sides: both then
read 0, and every packet and COMPLETE carries home tile 0. Both sides
agree in either order of the resets. From about 14 clk cycles after the
first reset ends, the values are kept.

8.3 Reset to ready
------------------

After ``rst_n`` rises, each bank writes zeros to all 256 words of its
four sharer macros, one word per macro per cycle. The directory is ready
when every bank has finished and the configuration has been received
from the hclk side. It then grants its initial credits. With hclk
running, the directory is ready at most 300 clk cycles after the later
of the rises of ``rst_n`` and ``hresetn``. STATUS.ready reads 1 from then on.

8.4 Minimum reset lengths
-------------------------

The following lengths cover the reset synchronizers, the partition reset
pipeline and the synchronizers of the configuration handshake.

========= ============================================
reset     minimum low time
========= ============================================
rst_n     16 clk cycles and 4 hclk cycles
hresetn   4 hclk cycles and 4 clk cycles
========= ============================================

Both clocks run during every reset. hclk may stop while no AHB transfer
is in progress. The clk side keeps running, and after ``rst_n`` it
becomes ready only with hclk running.

9 Obligations of the neighbours
===============================

The directory keeps the order in which messages reach its west pins. It
relies on the following rules, which the mesh stop and the cores must keep.

- A core's RELEASE reaches the west pins after every store that the core
  posted before it, or in the same cycle.
- A tile's REGISTER reaches the west pins before the tile reads the line.
- A tile has at most one RELEASE in flight to the directory.
- Every INVALIDATE and UPDATE is acknowledged exactly once.
- No message is sent while ``rst_n`` is low, or without a credit.

10 AHB register file
====================

10.1 Transfers
--------------

Only word transfers are legal. Any other size, an unmapped address and a
write to a read-only register answer ERROR with the two-cycle response
of AHB-Lite, with no wait state before it other than those of section
8.2. CTRL and POLICY are read without wait states. A write to CTRL
or POLICY holds ``ahb_hreadyout`` low until the new value has reached
the clk domain. A read of a clk-side register holds ``ahb_hreadyout``
low until the value has come back.

10.2 Registers
--------------

The following table lists the registers. Addresses are byte offsets in
the window. Counters are 32 bits wide, wrap, and are cleared by
``rst_n``. Bits outside the fields read 0, and writes to them are
ignored. A read of STATUS or a counter returns the value of one clk cycle
between its address phase and its response, and a counter takes in an
event at most 8 clk cycles after it is on the pins.

======= ========== ====== =========================================================
offset  name       access fields
======= ========== ====== =========================================================
0x00    CTRL       RW     6:0 home tile id, reset 0
0x04    POLICY     RW     15:0 region policy, bit r for region r, 1 UPDATE,
                          0 INVALIDATE, reset 0
0x08    STATUS     RO     0 ready, 2:1 open epoch, 8:3 free release contexts,
                          9 a release waits in the release queue, for a
                          free context or for its turn (one admission per
                          cycle, none in a cycle that binds an epoch), 10 a
                          release waits for an epoch
0x0C    STORES     RO     stores that reached the east pins
0x10    REGISTERS  RO     REGISTER messages received
0x14    RELEASES   RO     RELEASE messages received
0x18    PACKETS    RO     INVALIDATE and UPDATE packets sent
0x1C    ACKS       RO     ACK messages received
0x20    COMPLETES  RO     COMPLETE packets sent
0x24    ERRORS     RO     15:0 message_count (unknown messages),
                          31:16 ack_count (dropped ACKs), each saturating
======= ========== ====== =========================================================

11 Partition ports
==================

Every partition input is captured by a flip-flop right behind its pin,
and every output comes straight from a flip-flop. Each partition has the
ports ``clk``, ``rst_n`` (a synchronous reset, low active, registered by
the top), ``scan_en`` and ``scan_mode``. The bank has two scan chains
(``scan_in[1:0]``, ``scan_out[1:0]``) and the engine six (``scan_in[5:0]``,
``scan_out[5:0]``).

11.1 Bank partition (grout_bank)
--------------------------------

The bank's ports other than clock, reset and scan are listed below.

================= ===== ======= ==================================================
port              dir   width   description
================= ===== ======= ==================================================
mark_valid        in    1       store mark
mark_epoch        in    2       epoch of the store
mark_index        in    10      line index in the bank
mark_first        in    1       first mark of its dirty word in this epoch
reg_valid         in    1       registration
reg_index         in    10      line index in the bank
reg_tile          in    7       registering tile
reg_credit        out   1       registration queue credit, 4 credits
close_valid       in    1       epoch close
close_epoch       in    2       closed epoch
close_count       in    16      registrations for this bank counted at the
                                west pins up to four cycles after the
                                close, modulo 2^16 (section 7.1)
walk_valid        in    1       dirty word read, one per cycle, no credit
walk_epoch        in    2       epoch
walk_word         in    4       dirty word (region)
dirty_valid       out   1       dirty word, three cycles after walk_valid
dirty_epoch       out   2       epoch
dirty_word        out   4       dirty word
dirty_data        out   64      bit i for line index {word, i}
sreq_valid        in    1       sharer walk operation
sreq_index        in    10      line index in the bank
sreq_epoch        in    2       epoch, for the registration fence
sreq_clear        in    1       clear the vector (INVALIDATE region)
sreq_context      in    5       context, returned with the response
sreq_credit       out   1       sharer operation queue credit, 4 credits
sresp_valid       out   1       sharer vector, no back-pressure
sresp_index       out   10      line index in the bank
sresp_clear       out   1       the operation's clear bit
sresp_context     out   5       context
sresp_vector      out   128     sharer vector before the clear
sts_ready         out   1       sharer macros cleared after reset
================= ===== ======= ==================================================

A mark with ``mark_first`` set writes the whole dirty word, with one bit
set. Other marks write one bit through the write mask. The bank holds a
sharer operation of epoch e until it has started as many merges as the
last ``close_count`` of epoch e. Merges take every slot of a macro while
an operation waits on the fence. Otherwise merges and sharer operations
alternate priority on each macro. A bank starts at most one operation per
cycle. When the head merge and the head sharer operation want two macros
of the same read slot, the priority flag of the sharer operation's macro
decides. The ``close_`` of epoch e always reaches the bank before any
``sreq_`` of epoch e, so the fence never compares against the count of an
earlier use of the epoch.

11.1.1 Bank behaviour at its ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank is hardened and handed over on its own, so its behaviour is
given here at its own ports, for every input that this section allows.
The top uses only part of that range. All cycles are clk cycles.

``rst_n`` is sampled at every clk edge. A low of one cycle or longer
resets the bank, at any time and in the middle of traffic. When
``rst_n`` is low in cycle c, the outputs of cycle c+1 may still come
from earlier operations. From cycle c+2, ``dirty_valid``,
``sresp_valid``, ``reg_credit``, ``sreq_credit`` and ``sts_ready`` are
low until the bank produces them again after the reset, and every
operation that was still queued or in flight is dropped. An input
valid is taken only in a cycle in which ``rst_n`` is high and was high
in the cycle before. Data inputs are ignored in a cycle whose valid is
low, so they may carry any value then, also during reset. After a reset,
the bank's outputs depend only on its inputs since the reset, whatever
came before it and however long it was.

After the reset the bank clears its four sharer macros. ``sts_ready``
rises 257 cycles after the first cycle in which ``rst_n`` is high, and
stays high until the next reset. From the second cycle in which
``rst_n`` is high, the bank takes REGISTERs, sharer operations, marks,
closes and walks. The sender starts with 4 registration credits and 4
sharer operation credits, granted by the reset without a pulse, and may
use them at once. The bank holds every REGISTER and sharer operation
until ``sts_ready`` is high, so no registration is lost to the clear. A
credit pulse is one cycle long and is sent when an entry leaves its
queue, which is when its merge or operation starts. No credit pulse is
sent before ``sts_ready``. A sender must never exceed its credits.

The following table gives the timing at the ports.

===================================== ======================================
event                                 timing
===================================== ======================================
``dirty_valid``                       exactly three cycles after each
                                      ``walk_valid``, with its epoch and word,
                                      also before ``sts_ready``
``sresp_valid``                       at least three cycles after the
                                      operation's ``sreq_valid``, responses in
                                      the order of the operations
``sreq_credit``                       one cycle before the operation's
                                      ``sresp_valid``
``reg_credit``                        at least two cycles after the
                                      REGISTER's ``reg_valid``
===================================== ======================================

A dirty word is addressed by a mark's epoch and ``mark_index[9:6]``. A
mark with ``mark_first`` set writes the word with only bit
``mark_index[5:0]`` set, and other marks set that bit. A walk of the word
returns every bit marked since its last first mark. A word that has had
no first mark since the last reset reads an undefined value. A walk of a
word must not reach the pins in the cycle of a mark to that word or in
the cycle after it (the bank's mark-before-walk assertion). The rule
holds for every valid at the pins, also one that falls in a reset and is
not taken. A walk two
cycles after the mark returns the marked bit. Walks may come in every
cycle.

REGISTERs are merged into their lines in arrival order. Two REGISTERs to
one line in consecutive cycles, or to lines of one macro (equal
``reg_index[1:0]``), both set their bits. Sharer operations start in
arrival order. An operation returns the line's vector as it is before
its own clear, and the clear removes only the bits that the vector held,
so a REGISTER merged after the operation keeps its bit.

Each epoch has a fence count, which is 0 after reset. A close of epoch e
loads ``close_count`` into the fence count of e. It is the number of
REGISTERs sent to the bank since reset, modulo 2^16, that the operations
of epoch e must see. An operation of epoch e waits until the merges
that the bank has started since reset, less the fence count, both modulo
2^16, read as a 16-bit two's complement number of zero or more. Once
they do, operations of epoch e no longer wait until the next close of e.
So operations of an epoch that has had no close since reset do not wait,
and nor do those whose count is at most 2^15 below the merges already
started. A close of epoch e must reach the pins at least one cycle before
the first operation of epoch e that it fences, and no close of e may come
while an operation of e is queued. The response of an operation of epoch e holds the
bit of every REGISTER that its fence count covers, unless an earlier
clear of that line took it after the REGISTER was merged, and it may
hold the bits of later REGISTERs.

11.2 Release engine partition (grout_engine)
--------------------------------------------

The engine's ports other than clock, reset, scan and the per-bank groups
are listed below.

=================== ===== ======= ==================================================
port                dir   width   description
=================== ===== ======= ==================================================
rel_valid           in    1       release admission or epoch bind
rel_bind            in    1       0 a new release, 1 a bind of the waiting ones
rel_bound           in    1       new release only: 1 bound to rel_epoch now
rel_tile            in    7       requesting tile
rel_tag             in    8       release tag
rel_epoch           in    2       bound epoch
rel_summary         in    64      touched dirty words, bit 16b+w for bank b word w
ack0_valid          in    1       acknowledgment from lane 0
ack0_context        in    5       its context
ack1_valid          in    1       acknowledgment from lane 1
ack1_context        in    5       its context
cfg_policy          in    16      region policy, clk-side copy
cfg_home            in    7       home tile id, clk-side copy
pk0_valid           out   1       packet stream 0
pk0_data            out   64      packet, format of section 4.2
pk0_credit          in    1       top's stream 0 buffer credit, 4 credits
pk1_valid           out   1       packet stream 1
pk1_data            out   64      packet
pk1_credit          in    1       top's stream 1 buffer credit, 4 credits
cpl_valid           out   1       COMPLETE packet
cpl_data            out   64      packet
cpl_credit          in    1       top's completion buffer credit, 4 credits
epoch_free          out   1       the walk of an epoch has ended
epoch_free_id       out   2       that epoch
epoch_context_free  out   1       a context has completed and is free
sts_ack_dropped     out   2       ACKs dropped this cycle (0 to 2)
=================== ===== ======= ==================================================

For each bank b the engine has the group below, whose ports carry the
prefix ``b0_`` to ``b3_`` ahead of the names of section 11.1:
``walk_valid``, ``walk_epoch``, ``walk_word`` and ``sreq_valid``,
``sreq_index``, ``sreq_epoch``, ``sreq_clear``, ``sreq_context`` out;
``dirty_valid``, ``dirty_epoch``, ``dirty_word``, ``dirty_data``,
``sreq_credit`` and ``sresp_valid``, ``sresp_index``, ``sresp_clear``,
``sresp_context``, ``sresp_vector`` in.

A bind (``rel_bind`` 1) binds ``rel_epoch`` and ``rel_summary`` to every
context that waits for an epoch. Contexts are allocated in a ring in
admission order, so the context number of a release is its position in
the ring. The top never sends a new release while no context is free:
it keeps the free count, starting at RELEASE_CONTEXTS, takes one on each
admission and gives one back on each ``epoch_context_free``.

11.3 Top to partition wiring
----------------------------

Bank b's ``mark_``, ``reg_`` and ``close_`` ports connect to the top's
steering, and its ``walk_``, ``dirty_``, ``sreq_`` and ``sresp_`` ports
to the engine's ``bb_`` group. The engine's ``rel_``, ``ack0_``,
``ack1_``, ``cfg_``, ``pk0_``, ``pk1_``, ``cpl_``, ``epoch_`` and
``sts_`` ports connect to the top. Each bank's ``sts_ready`` goes to the
top. Engine and banks connect directly, without top logic between. The
engine's ``scan_in`` and ``scan_out`` bits connect to the top's chains 0
to 5, and the banks' scan pins join chains 6 to 14 (section 3.1).
