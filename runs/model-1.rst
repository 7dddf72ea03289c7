==========================================================
model-1: protocol models with the release 1.2 store rule
==========================================================

``make model -j2`` ran on commit a492294 in 3 min 58 s, with every run as
expected. The message model gained the release 1.2 rule (a store with no
byte enables marks no line and makes no copy stale) behind a switch, and
a walk now ends only once no store of its epoch is in the store pipe.

The first run of ``messages_zero_enable``, before that walk rule, failed
on data after 6,388 states::

    Assertion failed: ... data: COMPLETE before its store reached the scratchpad

Tile 0 posted a store with no enables and a RELEASE. The store marked
nothing, the epoch closed clean, its walk ended at once and COMPLETE
issued while the store was still in the store pipe. The store changes no
byte, so no reader can see it. The RTL keeps the store first by timing:
in the release 1.2 bench run ``zero_single`` a clean COMPLETE left 8
cycles after the RELEASE and every store leaves 4 cycles after the west
pins. The model now states that timing as the walk rule, the copy
without it is kept as a fault run, and the interface specification
(section 6.1) leaves the order free.

==================================== ============ ==================================
run                                  states       outcome
==================================== ============ ==================================
messages                             918,076      pass (release 1.1's count)
messages_zero_enable                 1,519,052    pass, every cover hit
messages_zero_enable_writes          25,249       ownership fails, as expected
messages_zero_enable_early_complete  1,885        data fails, as expected
==================================== ============ ==================================

The other seven runs are in the protocol models document, section 4. A
copy that names a constant not in the model now fails before the
verifier is built (seen once with ``NO_SUCH_SWITCH``). Not checked: the
bench does not assert the order of such a store and its core's COMPLETE.
