Run full_11: clean-checkout sign-off of all five, release 1.4
=============================================================

``make signoff NUM_CORES=4`` in a fresh clone of commit df9dee8 beside the
locked limits, with an empty build folder and an empty ``HOME``, as run
``full_10`` with the second wave's names defined. It took 59.0 minutes.
The machine had at most 40.2 GB in use (sampled every 30 s), in the first
wave, while CI (``.ci/run`` on another fresh clone of df9dee8, 750 s,
passed) ran beside it; the second wave, the compact and the UHD
derivatives together, took at most 28.9 GB. Then ``make views`` and ``make release-uhd`` in the
same build.

Layouts
-------

The five layouts were built side by side after the base's, each with its
own checks (scan shift, four-state reset and equivalence of every final
netlist, floorplan checks, clock tree reports). Final DEFs (sha256, first
12 digits):

============== ============= ==========================================
Form           Final DEF     Against
============== ============= ==========================================
rccb           c8e1398c3bc1  run ``full_9``: the same
rccb_eco       6d70e3d3b219  run ``full_9``: the same
rccb_fast      582f9dad094f  run ``full_9``: the same
rccb_compact   d52eeab63aa3  run ``full_9``: the same
rccb_uhd       4313b982e88e  runs ``uhd_first`` and ``full_10``: the same
============== ============= ==========================================

Sign-off
--------

First wave (the base, the ECO revision, the speed grade), then the second
(the compact and the UHD derivatives)::

   SIGNOFF PASS rccb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rccb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_uhd: 31 passed; not applicable: rebuilt, levels, faults

Lock, goals and record were judged in each (record 23 or 24 of 23 or 24
figures equal to ``runs/signoff.csv``). DRC with the kit's extra rules took
1,337 to 1,401 s in the first wave, 1,005 s for the compact derivative and
1,787 s for the UHD derivative in the second; LVS 488 to 759 s. The layout
target script passed for all five.

The UHD derivative's figures equal its first sign-off's (run
``uhd_first``): setup +0.530 ns at the slow corner (the CD2 read), hold
+0.101 ns at the fast one, ``smooth_loop`` +2.634 / +4.856 / +6.132 ns,
70.7 mW, IR drop 0.044 %, 2,611,939 um of wire, DRC and LVS clean; frozen
passed on ports and pin order against the base's final layout. Its layout
targets: starting utilization 50.2 %, final 53.1 %, ratio 1.560, die
6,620,337 um2, SRAM leads 0.482 to 0.579 ns, leaves of at most six loads
with 1,816 and 99 free places.

Views and release bars
----------------------

``make views`` built the views of all five in 3.2 minutes; those of the four
earlier forms (pin and supply tables, abstract, netlist, slow and fast
function models) are byte for byte those of run ``full_9``. The UHD
derivative's models come one session a corner (clock to ``out_valid``
2.999 ns slow, 1.838 ns typical, 1.196 ns fast).

``make release-uhd`` (run ``release_uhd_1``, 12.8 minutes) passed::

   SIGNOFF PASS rccb_uhd: 31 passed; not applicable: rebuilt, levels, faults

As at every release, the kit's extra DRC rules were not run. The mutant
check set 19 mutants aside by rule (idle SRAM pins, unused reads, word
order or scan mode) and drew others in their place, and one control
mutant survived, 97 (the smoother's line 1 compare stuck at 1), as in the
base; the extra bench that catches it does not count at a release. The
check passed: all 30 of 30 caught (one proved equivalent, one set
aside), control 19 of 20 (95 %, over the 70 % bar).

Not run here: the release bars of the four earlier forms, which stand from
releases 1.3, 1.2 and 1.1 on the same final DEFs.
