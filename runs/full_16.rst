Release 1.6, run full_16: the leads met, sign-off stopped for memory
===================================================================

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 6c590f4 (the SRAM lead step at 0.55 ns by its estimate) beside the
locked limits, with an empty build folder and ``HOME``, started while run
``full_15``'s second wave of sign-off runs was still going.

Result
------

All five layouts and their own checks ended well, and every SRAM lead of
the routed layouts lay above 0.45 ns (slow corner, mean over the capture
registers; least of ten and the lead step's estimate for that SRAM):

============== ============= ============== ================
Form           least lead    SRAM           lead step (ns)
============== ============= ============== ================
rccb_fast      0.527 ns      LB1            0.563
rccb_compact   0.581 ns      CR0            0.634
rccb_uhd       0.558 ns      CR0            0.559
============== ============= ============== ================

The flow's own timing after the routed ECO (slow corner, nominal
extraction): ``rccb_fast`` setup +0.190 ns, hold +0.096 ns at the fast
corner; ``rccb_compact`` +0.520 ns and +0.118 ns; ``rccb_uhd`` +0.870 ns and
+0.137 ns.

With five sign-off runs on the machine at once, the kernel stopped the
ECO revision's run for want of memory once it had passed lock, design,
size, structure, antenna, placement, electrical, parasitics, corners,
slack, crossings, grid, macros, bench, equiv and coverage. The base's and
the speed grade's runs had passed every check through LVS and were in DRC
when this run was stopped. The same commit was then signed off alone
(run ``full_17``).
