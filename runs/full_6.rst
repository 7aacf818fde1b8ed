Release run of both revisions
=============================

``make signoff NUM_CORES=4`` in a fresh clone of commit ``5959eda``, beside
the lock folder and with an empty build folder (run ``full_6``). It built
the base from synthesis to GDS (about 10 minutes), the ECO on the base's
routed layout (about 3 minutes), ran the scan shift and four-state reset
runs on both final netlists, proved the ECO's final netlist equal to the
patched RTL, and then ran ``signoff run`` on ``signoff/rccb.toml`` and
``signoff/rccb_eco.toml`` side by side. ``signoff run --release`` then ran
on both configurations of the same build (runs ``release_2`` and
``release_eco_1``), and ``make views`` built the hand-off views of both.

The base's final DEF is byte for byte that of ``full_4`` and ``full_5``, and
the ECO's final DEF that of the trial runs, so every layout figure repeats.

Sign-off
--------

From ``build/signoff/full.log`` and ``build/signoff/eco.log``:

``rccb``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 208 s
   PASS  placement    3 of 3 items passed, 208 s
   PASS  bench        15 of 15 items passed, 217 s
   PASS  grid         7 of 7 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  macros       7 of 7 items passed, 272 s
   PASS  crossings    7 of 7 items passed, 274 s
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  electrical   19 of 19 items passed, 364 s
   PASS  slack        36 of 36 items passed, 413 s
   PASS  corners      12 of 12 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 446 s
   PASS  constrained  19 of 19 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 633 s
   PASS  clocks       16 of 16 items passed, 633 s
   PASS  sdc          23 of 23 items passed, 636 s
   PASS  gatesim      22 of 22 items passed, 736 s
   PASS  routing      6 of 6 items passed, 906 s
   PASS  power        4 of 4 items passed, 959 s
   PASS  rtl          7 of 7 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1255 s
   PASS  lvs          10 of 10 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 4075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rccb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``rccb_eco``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  placement    3 of 3 items passed, 237 s
   PASS  antenna      1 of 1 items passed, 265 s
   PASS  bench        16 of 16 items passed, 299 s
   PASS  crossings    7 of 7 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  macros       7 of 7 items passed, 375 s
   PASS  parasitics   3 of 3 items passed, 388 s
   PASS  electrical   19 of 19 items passed, 390 s
   PASS  slack        36 of 36 items passed, 400 s
   PASS  corners      12 of 12 items passed, 403 s
   PASS  exceptions   3 of 3 items passed, 626 s
   PASS  constrained  19 of 19 items passed, 627 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  sdc          23 of 23 items passed, 632 s
   PASS  frozen       6 of 6 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 659 s
   PASS  gatesim      24 of 24 items passed, 671 s
   PASS  power        4 of 4 items passed, 858 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  rtl          7 of 7 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1360 s
   PASS  lvs          10 of 10 items passed, 2139 s
   PASS  drc          3 of 3 items passed, 4182 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rccb_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's frozen check notes ``clock_tree: frozen.except allows 34 changes``.
Both runs judged the DRC deck with the kit's extra rules (about 68 and 70
minutes, side by side).

Release
-------

Both release runs gave SIGNOFF PASS (base: 30 passed, 32 minutes; ECO: 31
passed, 33 minutes). At a release the extra bench of probes does not count,
so two mutants survive there in both revisions::

   PASS  mutants      2 of 2 items passed, 912 s
           note: survivor 19 (all): rtl/rccb_clock_gate.sv:8: u_smoother.u_clock_gate.enable stuck at 1 at pin GATE of u_smoother.u_clock_gate.u_cell
           note: survivor 97 (control): rtl/rccb_smoother.sv:54: 'tm_line != 12'd1' stuck at 1, in the logic of u_smoother.line_run

The release's DRC leaves out the kit's extra rules (over 10,000 cells); the
normal runs above include them.

Project checks
--------------

============================== ======================== ========================
Check                          ``rccb``                 ``rccb_eco``
============================== ======================== ========================
scan shift, final netlist      5,549 flops, SCAN PASS   5,583 flops, SCAN PASS
four-state reset run           control outputs known    control outputs known
equivalence to the RTL         placed netlist (CI)      final netlist EQUIVALENT
ECO change list, bad-input run                          fails as it should
layout targets                 met (54.0 %, 59.1 %)     met (54.0 %, 59.2 %)
============================== ======================== ========================

Figures
-------

=================================== ========================== ==========================
Figure                              ``rccb``                   ``rccb_eco``
=================================== ========================== ==========================
cells, final netlist (synthesis)    31,291 (32,084)            31,545 (32,277)
registers                           5,549                      5,583
cell area                           715,218 um2                719,747 um2
final utilization                   59.1 %                     59.2 %
setup, func, slow / typ / fast      +0.674 / +2.789 / +3.549   +0.675 / +2.782 / +3.548
setup, shift, slow                  +6.655                     +6.523
hold, worst (func, fast)            +0.067                     +0.068
smooth_loop setup, slow/typ/fast    +2.156 / +4.605 / +5.983   +2.156 / +4.605 / +5.983
clock slew, typical                 68 ps                      107 ps
power (estimate)                    66.1 mW                    66.3 mW
wire length                         2,373,755 um               2,406,437 um
clock skew pix_clk, slow/typ/fast   0.298 / 0.166 / 0.099 ns   0.298 / 0.163 / 0.097 ns
clock skew hclk, slow/typ/fast      0.015 / 0.015 / 0.016 ns   0.164 / 0.107 / 0.075 ns
cells added, removed, moved                                    345, 41, 0 of 45,094
=================================== ========================== ==========================

The notes of each check are those listed in ``full_5.rst``. The ECO adds
one: ``clock_tree: frozen.except allows 34 changes``, and its rtl check
rests on 20,000 random cycles for 355 of 19,699 compare points.
