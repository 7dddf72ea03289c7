===================================================
handoff-4: hand-off views of release 1.2
===================================================

``make handoff`` ran in the build of run eco-1 after the change's
sign-off (commit 5919f83). The partitions' views are those of release
1.1, and the top's come from the changed layout
(build/eco/grout_dir) and the grout_dir_eco sign-off run's parasitics.
It ended with exit 2 after 64 s::

    VIEWS PASS: build/handoff
    MISS slow ahb_hrdata[16] hold_register: abstract 15.3 ps pessimistic
    ...
    MISS slow ahb_hrdata[31] hold_register: abstract 12.4 ps pessimistic
    READBACK FAIL: 11 misses

The misses are the same 11 AHB read-data hold arcs at SS as in run
handoff-3, by the same amounts (12.4 to 15.3 ps against 10 ps). The
change does not touch those paths. Every other arc of the 3,480 agrees
within the limits, the ``w_st_be`` inputs that the change taps included. The miss stays in
signoff/pending as handoff_readback.
