Release run of all four: rccb, rccb_eco, rccb_fast and rccb_compact
===================================================================

``make signoff NUM_CORES=4`` in a fresh clone of commit ``7194469``, beside
the lock folder, with an empty build folder and an empty ``HOME`` (run
``full_8``). It took 71.5 minutes (``/usr/bin/time``): the base from
synthesis to GDS (about 5 minutes), then the ECO on the base's routed
layout, the speed grade's and the compact derivative's flows side by side,
each with its own checks (done 7.5 minutes in), then the sign-off runs of
``rccb``, ``rccb_eco`` and ``rccb_fast`` side by side (37 minutes), and the
compact derivative's sign-off run once the base's had ended (27 minutes).
``make views`` then built the hand-off views of all four, and ``signoff run
--release`` ran on ``signoff/rccb_compact.toml`` of the same build (run
``release_compact_2``). A release run on the development build of the same
layout had passed before (run ``release_compact_1``).

An earlier clean run of the same files (commit ``edba43f``, which differs
only in documents) was cut off by a shutdown of the machine during its
sign-off runs; none of its figures is used.

Memory
------

A sampler read the resident memory of the run's processes and the memory
in use on the machine every 30 seconds (146 samples). The peak was 40.2 GB
of resident memory (39.0 GB in use on the machine of 47 GB) at 11:22, with
the three sign-off runs side by side in their DRC decks; the compact
derivative's run alone stayed under 13 GB. With all four side by side the
peak would have been about 52 GB, over the machine's memory, so the
compact derivative's run waits for the base's.

Final DEFs
----------

=================== ================ ==========================================
Form                sha256 (start)   the same as
=================== ================ ==========================================
``rccb``            ``9a05982c52cd`` run ``full_7`` (release 1.1) and ``full_6``
``rccb_eco``        ``211937c385a4`` run ``full_7`` and ``full_6``
``rccb_fast``       ``582f9dad094f`` run ``full_7``
``rccb_compact``    ``d52eeab63aa3`` run ``compact_5`` (development build)
=================== ================ ==========================================

Every figure of ``runs/signoff.csv`` (21, 22, 21 and 21 rows) equals this
run's to six significant digits, and each run's record check compared them
(23, 24, 23 and 23 items).

Sign-off
--------

``rccb``, ``rccb_eco`` and ``rccb_fast``, from ``build/signoff/*.log``::

   SIGNOFF PASS rccb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rccb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_fast: 31 passed; not applicable: rebuilt, levels, faults

with lock, goals and record judged in each (``PASS goals`` 9, 10 and 9
items; ``PASS record`` 23, 24 and 23 items); DRC took about 36 minutes of
each.

``rccb_compact``, from ``build/signoff/compact.log``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  crossings    7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 129 s
   PASS  macros       7 of 7 items passed, 130 s
   PASS  corners      12 of 12 items passed, 130 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 182 s
   PASS  constrained  19 of 19 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 205 s
   PASS  exceptions   3 of 3 items passed, 205 s
   PASS  sdc          23 of 23 items passed, 206 s
   PASS  gatesim      22 of 22 items passed, 302 s
   PASS  frozen       2 of 2 items passed, 304 s
   PASS  routing      6 of 6 items passed, 449 s
   PASS  power        4 of 4 items passed, 463 s
   PASS  rtl          7 of 7 items passed, 476 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  lvs          10 of 10 items passed, 700 s
   PASS  drc          3 of 3 items passed, 1626 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rccb_compact: 31 passed; not applicable: rebuilt, levels, faults

Notes of the derivative's run, by check: the rtl check rests on 20,000
random cycles for 350 of 19,597 compare points (the clear interpolator's
divider) and compares with ``scan_en`` at 0; activity for power comes from
a run without cell delays; the extraction rules are nominal only, and the
slow and fast RC are its capacitance times 1.12 and 0.88; the SRAM is a
black box to DRC and LVS; DRC density was not checked; mutants: 96.7 % and
95.0 % by the design's own bench alone. The figures are those of run
``compact_5``: setup +0.501 / +2.876 / +3.629 ns, hold +0.109 ns (fast),
``smooth_loop`` +2.269 / +4.629 / +5.997 ns, power 66.0 mW, IR drop
0.037 %.

The own checks in the same run
------------------------------

* the base: scan shift through all nine chains (5,549 flops) SCAN PASS and
  the four-state reset run (control outputs known) on its final netlist;
  layout targets met (``build/signoff/layout_targets.txt``);
* the ECO: change list and its bad-input cases, the patch, the final
  netlist EQUIVALENT to the patched RTL, scan shift of 5,583 flops SCAN
  PASS, the four-state reset run, layout targets met;
* the speed grade and the compact derivative: floorplan check of each
  target set, clock tree report, final netlist EQUIVALENT to the RTL, scan
  shift of 5,549 flops SCAN PASS, four-state reset run with the control
  outputs known;
* layout targets of each met; the compact derivative's (``build/signoff/layout_targets_compact.txt``):
  starting utilization 68.0 %, final 74.3 %, die 3,197,539 um2 at 1.583:1;
  mean insertion pix_clk 1.775 / 1.125 / 0.767 ns and hclk 0.574 / 0.372 /
  0.259 ns, skew pix_clk 0.406 / 0.238 / 0.146 ns and hclk 0.011 ns at
  each corner; SRAM leads 0.471 (CR0) to 0.574 ns (CR1); leaves of at most
  six loads, 3,569 free pix_clk and 101 free hclk leaf places.

Views and release
-----------------

``make views`` (4.4 minutes) built the hand-off views of all four, with
timing models of the function and the scan shift mode at the slow, typical
and fast corners, one session a mode and corner; each model was read back
(214 pins, 408 arc sets each). ``make views-test`` on the same build then
saw the view checks fail on an empty abstract, on a fast model that carries
the slow corner's delays, on a model cut short and on a shift model written
from the sign-off shift constraints (no arc on ``scan_en``).

``signoff run signoff/rccb_compact.toml --release`` on the build of
``full_8`` (run ``release_compact_2``, 12 minutes)::

   PASS  mutants      2 of 2 items passed, 174 s
           note: survivor 19 (all): rtl/rccb_clock_gate.sv:8: u_smoother.u_clock_gate.enable stuck at 1 at pin GATE of u_smoother.u_clock_gate.u_cell
           note: survivor 97 (control): rtl/rccb_smoother.sv:54: 'tm_line != 12'd1' stuck at 1, in the logic of u_smoother.line_run
   PASS  frozen       2 of 2 items passed, 227 s
   PASS  drc          3 of 3 items passed, 723 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rccb_compact: 31 passed; not applicable: rebuilt, levels, faults

As in the other forms, mutants 19 and 97 survive at a release, where the
extra bench of probes does not count (96.7 % and 95.0 % caught, over the
85 % and 70 % bars).

The layout picture of the derivative (``make compact-picture-final`` on
this build) is byte for byte ``doc/images/routed_compact.png``.
