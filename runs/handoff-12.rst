======================================================================
handoff-12: hand-off of release 2.2 from run route-12, both grades
======================================================================

``make handoff`` ran in the build of run route-12 (clean clone of commit
31045c5, empty build folder) after route-12's own checks, beside the top
runs of release-10. It wrote every view of the three levels, 13 a level
with the constraints of each mode at each grade, and ended with exit 0
after 125 s::

    VIEWS PASS: build/handoff
    grout_bank: READBACK PASS: 1204 port arcs within the limits
    grout_engine: READBACK PASS: 4796 port arcs within the limits
    grout_dir: READBACK PASS: 3480 port arcs within the limits

Every Liberty view, abstract and constraints file is byte for byte the
file of handoff-11 (route-11's build, commit 2862006), and the read-back
tables are equal, since the layouts and the sign-off parasitics are the
same. The mean arrivals, the abstract-against-flat figures and what was
not compared are therefore those that handoff-11 lists.
