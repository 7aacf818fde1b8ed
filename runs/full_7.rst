Release run of all three: rccb, rccb_eco and rccb_fast
=====================================================

``make signoff NUM_CORES=4`` in a fresh clone of commit ``d19f5c4``, beside
the lock folder, with an empty build folder and an empty ``HOME`` (run
``full_7``). It took 74 minutes: the base from synthesis to GDS, then the
ECO on the base's routed layout and the speed grade's flow side by side,
each with its own checks, then the three sign-off runs side by side (most
of the time is the DRC deck, about an hour each). ``make views`` then built
the hand-off views of all three (3 minutes), and ``signoff run --release``
ran on ``signoff/rccb_fast.toml`` of the same build (run
``release_fast_2``). A release run on the development build of the same
layout had passed before (run ``release_fast_1``).

Final DEFs (sha256): the base's ``9a05982c...`` and the ECO's
``211937c3...`` are byte for byte those of run ``full_6`` (release 1.0);
the speed grade's ``582f9dad...`` is that of run ``fast_full``. Every
figure of the three sign-off reports equals that of ``full_6`` or
``fast_full`` but the simulator's run time, and the record check compared
each with ``runs/signoff.csv`` (23, 24 and 23 figures).

Sign-off
--------

``rccb`` and ``rccb_eco``: SIGNOFF PASS, 30 and 31 checks passed, with lock,
goals and record judged, as listed in ``full_6.rst``.

``rccb_fast``, from ``build/signoff/fast.log``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  grid         7 of 7 items passed, 400 s
   PASS  crossings    7 of 7 items passed, 418 s
   PASS  antenna      1 of 1 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  placement    3 of 3 items passed, 438 s
   PASS  bench        15 of 15 items passed, 439 s
   PASS  macros       7 of 7 items passed, 495 s
   PASS  coverage     3 of 3 items passed, 500 s
   PASS  parasitics   3 of 3 items passed, 578 s
   PASS  electrical   19 of 19 items passed, 579 s
   PASS  slack        36 of 36 items passed, 587 s
   PASS  corners      12 of 12 items passed, 590 s
   PASS  frozen       5 of 5 items passed, 806 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  exceptions   3 of 3 items passed, 1014 s
   PASS  constrained  19 of 19 items passed, 1014 s
   PASS  clocks       16 of 16 items passed, 1014 s
   PASS  sdc          23 of 23 items passed, 1016 s
   PASS  gatesim      22 of 22 items passed, 1154 s
   PASS  routing      6 of 6 items passed, 1289 s
   PASS  power        4 of 4 items passed, 1385 s
   PASS  rtl          7 of 7 items passed, 1476 s
   PASS  ir           2 of 2 items passed, 1568 s
   PASS  lvs          10 of 10 items passed, 1921 s
   PASS  drc          3 of 3 items passed, 3617 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rccb_fast: 31 passed; not applicable: rebuilt, levels, faults

Notes of the grade's run, by check: the rtl check rests on 20,000 random
cycles for 341 of 19,597 compare points (the clear interpolator's divider);
activity for power comes from a run without cell delays; the extraction
rules are nominal only, and the slow and fast RC are its capacitance times
1.12 and 0.88; the SRAM is a black box to DRC and LVS; DRC density was not
checked; mutants: 96.7 % and 95.0 % by the design's own bench alone.

The grade's own checks in the same run
--------------------------------------

* floorplan check: utilization 58.1 % at global placement (reported), nine
  chains, every pin where the base's placed layout has it;
* ``make fast-equivalence-final``: the final netlist EQUIVALENT to the RTL;
* scan shift through all nine chains, 5,549 flops, SCAN PASS; the
  four-state reset run: control outputs known;
* layout targets (``build/signoff/layout_targets_fast.txt``), slow /
  typical / fast:

  ============================ =============================== =========================
  Figure                       pix_clk                         hclk
  ============================ =============================== =========================
  mean insertion delay         1.803 / 1.139 / 0.773 ns        0.594 / 0.384 / 0.269 ns
  skew                         0.298 / 0.151 / 0.071 ns        0.018 / 0.021 / 0.022 ns
  leaf nets, largest load      990, 6                          49, 6
  free leaf places             2,637                           101
  ============================ =============================== =========================

* SRAM leads over the mean clock of the capture registers, slow corner
  (clock tree report on the extracted final layout): CD0 0.544, CD1 0.536,
  CD2 0.542, CR0 0.519, CR1 0.504, CR2 0.522, LB0 0.503, LB1 0.574, LB2
  0.561, LB3 0.528 ns; over the registers that drive their inputs 0.49 to
  0.58 ns;
* starting utilization 54.0 %, final 58.7 %, outline ratio 1.578.

Release
-------

``signoff run signoff/rccb_fast.toml --release`` on the build of ``full_7``
(run ``release_fast_2``, 25 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 290 s
   PASS  frozen       5 of 5 items passed, 450 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rccb_fast: 31 passed; not applicable: rebuilt, levels, faults

The release leaves out the kit's extra DRC rules (a release of over 10,000
cells), and mutants 19 (the smoother's clock enable stuck at 1) and 97 (line
1 as a smoothing line change) survive there, as in the other revisions,
since the extra bench of probes does not count at a release (96.7 % and
95.0 % caught, over the 85 % and 70 % bars).

``make views`` (3 minutes) built the views of all three; the speed grade's
pin and supply tables equal the base's file for file.
