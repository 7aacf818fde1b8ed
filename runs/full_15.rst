Release 1.6, run full_15: four forms pass, two SRAM leads short
===============================================================

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a4c93e5 (the spare plan renewed, the speed grade with driver sizing)
beside the locked limits, with an empty build folder and ``HOME``. It took
58.6 minutes. A first start of the same command was stopped by mistake
within seconds and the clone made again.

Result
------

All five layouts and their own checks ended well. Sign-off::

   SIGNOFF PASS rccb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rccb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rccb_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rccb_compact: 30 passed; not applicable: rebuilt, levels, faults, record

(``record`` is not judged in a run that writes it.) The UHD derivative's
sign-off run had passed every check through ``mutants`` when the kernel
stopped it for want of memory (exit 137), while the sign-off runs of run
``full_16`` had been started beside it; ``make signoff`` then stopped before
the layout targets.

============== ========= ========= ========
Form           setup     hold      power
============== ========= ========= ========
rccb           +0.647 ns +0.091 ns 67.86 mW
rccb_eco       +0.506 ns +0.091 ns 67.93 mW
rccb_fast      +0.150 ns +0.073 ns 76.80 mW
rccb_compact   +0.516 ns +0.112 ns 66.49 mW
============== ========= ========= ========

(setup at the slow corner, hold the least of every mode and corner.) The
metal-only edge stop on the renewed spares: the step register's subtract
+0.747 ns at the slow corner in the flow's report of the changed paths
(release 1.3: +0.818 ns), 278 items on spares at a median of 11 um and at
most 80 um from the place their fan-in and fan-out want.

SRAM clock leads
----------------

The clock tree reports of the final layouts gave SRAM leads below the
0.45 ns that the read budget needs and the layout targets check (slow
corner, mean over the capture registers), where the lead step had read
more on its placement estimate of the new tree:

============== ======== ============== =============
Form           SRAM     lead step (ns) routed (ns)
============== ======== ============== =============
rccb_fast      CD0      0.525          0.427
rccb_fast      CD1      0.481          0.423
rccb_compact   CR0      0.487          0.411
============== ======== ============== =============

Elsewhere the routed lead came out higher than the step's (the UHD
derivative's CR2: 0.474, then 0.523 ns). The step now joins each SRAM at
0.55 ns by its estimate (commit 6c590f4), so that 0.45 ns remain after
routing.
