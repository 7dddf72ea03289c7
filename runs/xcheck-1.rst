==============================================
xcheck-1: the four-state check on a bad input
==============================================

``make xcheck`` resets the top in four-state simulation, runs a little
traffic and fails if any valid, credit, ``ahb_hreadyout`` or ``ahb_hresp``
is unknown from 20 cycles after both resets rise. It was run on a copy of
commit 08d41eb whose credit return counter (``top_credit_return.v``) had
lost its reset, and on the unchanged copy.

The doctored copy failed, with the three west credits unknown::

    ERROR 50000: unknown clk control output: credits xxx valids 000
    XCHECK FAIL: 583 unknown control outputs

The unchanged copy passed (``XCHECK PASS``). Nothing else was checked in
this run.
