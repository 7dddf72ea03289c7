==========================================
synth-2: synthesis of the frozen RTL
==========================================

The RTL was frozen at commit f37fab3, after the last changes that reports
called for: the expander's pairing of packets across sharer vectors (the
workload measured 1965 packets per kcycle against 2000), the explicit
queue selects in the walker and line finders (reads past the end of a
queue, SV-276), the assertion's arming after the clear sweep (gatesim
failed from the all-ones start) and the release-context count of 32.

The following table compares the frozen RTL's synthesis with synth-1.

============== ================ ================ ==========================
level          cells, synth-1   cells, synth-2   change
============== ================ ================ ==========================
grout_bank     2,230            2,230            none
grout_engine   24,352           32,508           32 contexts, packet pairing
grout_dir      15,932           15,031           egress carries field bits only
total          about 48,200     56,459
============== ================ ================ ==========================

The engine reads 6,213 flip-flops. Every level is under its locked cell
ceiling. The synthesis estimate of the engine missed the clock by 2 ps on
the packet output ports only, and placement met it (+53 ps).
