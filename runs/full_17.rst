Release 1.6, run full_17: clean-checkout sign-off of all five
=============================================================

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 6c590f4 beside the locked limits, with an empty build folder and
``HOME``, alone on the machine; then, in the same build, ``signoff run
--release`` on each form (runs ``release_17_rccb``, ``release_17_eco``,
``release_17_fast``, ``release_17_compact``, ``release_17_uhd``), the layout
pictures and ``make views``.

Result
------

``make signoff`` ended with exit status 0 after 66.5 minutes::

   SIGNOFF PASS rccb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rccb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rccb_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rccb_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rccb_uhd: 30 passed; not applicable: rebuilt, levels, faults, record

Lock and goals were judged in each run and the record written
(``runs/signoff.csv`` is this run's), and the layout targets of all five
were met (``build/signoff/layout_targets*.txt``).

============== ============== ========= ========= =========
Form           final DEF      setup     hold      power
============== ============== ========= ========= =========
rccb           81281e8b1f70   +0.647 ns +0.091 ns 67.86 mW
rccb_eco       58b19e786142   +0.506 ns +0.091 ns 67.93 mW
rccb_fast      b06ecd48810a   +0.164 ns +0.079 ns 76.82 mW
rccb_compact   279dcb0e67d2   +0.196 ns +0.112 ns 66.35 mW
rccb_uhd       cfcec216a8b2   +0.699 ns +0.126 ns 60.15 mW
============== ============== ========= ========= =========

(sha256, first 12 digits, equal to run ``full_16``'s; setup at the slow
corner, hold the least of every mode and corner, at the fast corner in
each.) The derivative's power split (``build/uhd/power_split/uhd.rst``):
registers 23.62, SRAM macros 19.42, clock network 7.73, other logic 9.39
mW; 68.83 mW estimated at the product's line timing.

Worst setup paths at the slow corner: ``rccb`` from ``u_sram_lb1.rdata_q[19]``
into the low-resolution red sample, ``rccb_fast`` in the upsampler's
matrix (``u_upsample.blend_b_q[0]`` to ``u_upsample.u_matrix.rounded_q[52]``),
``rccb_compact`` from ``u_sram_lb3.rdata_q[16]`` into the guide, with 1.51 ns
in one ``sg13g2_nand4_1`` on 98 fF, ``rccb_uhd`` from ``u_sram_lb1.rdata_q[42]``.

Least SRAM lead over the capture registers (slow, mean): 0.527 ns
(``rccb_fast``, LB1), 0.581 ns (``rccb_compact``, CR0), 0.558 ns
(``rccb_uhd``, CR0; 0.543 ns to its earliest capture register). The
metal-only edge stop: 278 items and 8 fanout buffers on spares, 42 dead
base cells tied, 612 nets routed again, nothing added, removed, resized or
moved; step register +0.747 ns and compare register +3.862 ns in the flow's
report of the changed paths.

Release bars
------------

Each release run ended SIGNOFF PASS (31 checks; 30 for ``rccb``, whose
frozen check has nothing to compare), in 8.9 to 13.9 minutes, the kit's
extra DRC rules left out as at every release. Mutants by the design's
bench alone: 96.7 % of all and 95.0 % of the control mutants in each form.
Survivors: 19 (the smoother's clock enable stuck at 1) and 98 (line 1 taken
as a smoothing line) in the four earlier forms, 14 (a capture gate's test
input stuck at 1) and 98 in ``rccb_uhd``; the extra benches catch each.

Views
-----

``make views`` built the views of all five and read every model back
(3.3 minutes).
