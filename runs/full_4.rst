Full pass with SIGNOFF PASS
===========================

``make signoff SIGNOFF_FLAGS=--record`` on the files of commit ``3bfc1af``,
from synthesis to GDS with four layout threads and eight for routing, then
the whole sign-off (run ``full_4``; ``place_4`` is its global placement). It
took 48 minutes for the sign-off, 2,858 s of them in the DRC deck, after
about 6 minutes of flow. The run stood outside the checkout's usual folder,
where the lock folder is not reachable, so the lock check read N/A there;
``make test`` runs it in the checkout, where it passes (2 of 2 items).

Stages
------

From the flow's reports (slow corner for setup, both corners for hold; the
routed stages with the extracted wires read back from SPEF).

============= ========== ========== ========== ========= ======================
Stage         setup (ns) hold slow  hold fast  loop (ns) note
============= ========== ========== ========== ========= ======================
placement     +0.415     -0.717     -0.298     2.25      overflow 0.0519, 54.0 % at the floorplan
detailed pl.  +0.981     -0.728     -0.302     2.60
clock tree    +0.985     +0.231     +0.099     2.51
global route  +0.908     +0.225     +0.091     2.46      25 tracks over on 20 edges, all with free tracks
routed        +1.074     +0.228     +0.082     2.29      0 router violations
ECO           +0.927     +0.229     +0.082     2.28      107 buffers for load, 181 for hold
============= ========== ========== ========== ========= ======================

Sign-off
--------

From ``build/signoff/full.log``::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       7 of 7 items passed
   PASS  corners      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2858 s
   PASS  goals        5 of 5 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rccb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures of ``build/signoff/full/report.json``:

=================================== ===============================
Figure                              Value
=================================== ===============================
cells (logic_cells, final netlist)  31,291 (synthesis 32,084)
registers                           5,549
cell area, macro area               715,218 um2, 1,501,024 um2
die                                 2,511.84 x 1,591.38 um, 3.997 mm2
utilization (final)                 59.1 %
setup, function mode                +0.674 ns slow, +2.789 typical, +3.549 fast
setup, shift mode, slow             +6.655 ns
hold, worst of all                  +0.067 ns (function, fast)
clock skew, latency (pix_clk, slow) 0.298 ns, 2.550 ns
port skew                           0.151 ns
power, workload                     66.1 mW
IR drop                             0.50 mV, 0.04 %
mutants                             93.3 % all, 90.0 % control
coverage                            100 % lines, 99.6 % branches
router violations, DRC markers      0, 0
wire length, vias                   2,373,755 um, 305,282
=================================== ===============================

The project's own checks in the same run (``make signoff``): the scan trace
found 5,549 flops on nine chains (8 on pix_clk of 657 or 658, 1 on hclk of
291) and the shift ended SCAN PASS; the four-state reset run ended RESET X
PASS; ``scripts/layout_targets.py`` gave, from
``build/signoff/layout_targets.txt``::

   start_utilization_pct 54.0000
   final_utilization_pct 59.0559
   outline_ratio 1.5784
   clock_skew_pix_clk_func_slow_1p08V_125C_ns 0.2983
   clock_skew_pix_clk_func_typ_1p20V_25C_ns 0.1657
   clock_skew_pix_clk_func_fast_1p32V_m40C_ns 0.0992
   clock_insertion_mean_pix_clk_func_slow_1p08V_125C_ns 2.5497
   clock_insertion_mean_pix_clk_func_typ_1p20V_25C_ns 1.5911
   clock_insertion_mean_pix_clk_func_fast_1p32V_m40C_ns 1.0652
   clock_skew_hclk_func_slow_1p08V_125C_ns 0.0147
   clock_skew_hclk_func_typ_1p20V_25C_ns 0.0151
   clock_skew_hclk_func_fast_1p32V_m40C_ns 0.0163
   clock_insertion_mean_hclk_func_slow_1p08V_125C_ns 0.6349
   layout targets met

(shift mode gives the same clock figures; the file has both.)

The outline ratio counts the die: the core is 1.601:1, and the 30.24 um
margin on each side makes the die 1.578:1.
