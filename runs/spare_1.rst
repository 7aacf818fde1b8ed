The base with spare cells, run spare_1
======================================

The base ``rccb`` laid out again with spare cells (specification, section
Spare cells and the metal-only edge stop), from an empty build folder on
the files of commit ``8bf340a``: ``make place`` (``NUM_CORES=4``), then
``make final`` (``NUM_CORES=8``, routing on 8 threads), about 11 minutes in
all, then ``signoff run signoff/rccb.toml`` (run ``spare_base_1``, 42
minutes beside the ECO's sign-off run). The netlist, outline, pins, straps
and clocks are the frozen base's.

What changed against release 1.2: the spare step after global placement
(``flow/spares.tcl`` from ``flow/spare_plan.txt``), the tree's leaves of at
most six loads (``CTS_CLUSTER_SIZE`` 6, was 8), and the weak-driver sizing
after the tree and in the routed timing ECO, as in the compact derivative.
Global placement is the released base's; the spares come after it.

The need and the plan
---------------------

The trial mapping (``make eco-spare-synth eco-changes`` on the revised
patch against the released base of release 1.2, in a scratch folder) took
236 gates and 49 registers. ``scripts/spare_eco.py need`` placed each
where its fan-in and fan-out on the released base want it
(``eco/spare_need.txt``), and ``scripts/spare_eco.py plan`` made 68 groups
from 80 um tiles of that need, twice over (``flow/spare_plan.txt``)::

   68 groups: arithmetic 41, register 27
   853 spare cells and 204 tie and diode cells

The layout step added 45 generic groups on a 5 by 9 grid over the central
area (from ``3_3_place_gp.log``)::

   spares: 1912 cells in 27 register, 41 arithmetic, 45 generic groups
   scan chain 0: pix_clk, 677 flops    (8 pix_clk chains of 677 or 678)
   scan chain 8: hclk, 319 flops

1,573 spares and 339 tie and diode cells; by master: mux2 234, nand2 216,
sdfrbpq 188, inv 174, nor2 134, buf_4 113, dlygate4sd3 113, o21ai 113,
a21oi 85, nand3 71, xor2 67, xnor2 65. The chains hold 5,737 flops (5,549
before). The floorplan and scan target check (``--spares``) on the placed
layout matched every item of the need with two spares of its class within
150 um (for example ``sg13g2_nand2_1``: need 63, 216 in the layout, 126 of
126; ``sg13g2_sdfrbpq_1`` gated: need 28, 56 in the layout, 56 of 56).

Layout
------

From the stage reports (flow's estimate, slow corner setup; hold at both
corners):

================ ======== ========= ========= ==========================
Stage            setup    hold slow hold fast note
================ ======== ========= ========= ==========================
global placement +0.415   -0.717    -0.298    before repair
detailed place   +1.143   -0.728    -0.302
clock tree       +0.582   +0.215    +0.100    468 drivers sized (107 inverters)
global route     +0.322   +0.218    +0.088    19 gcell edges over the adjusted capacity by 23 tracks, all with free tracks
detailed route   +0.795   +0.205    +0.078    extracted
routed ECO       +0.802   +0.234    +0.098    346 drivers sized (53 inverters), 1,639 nets routed again
================ ======== ========= ========= ==========================

Clock tree (``make clock-tree-report``): leaves of at most six loads, 3,137
free pix_clk and 113 free hclk leaf places; each SRAM clocked 0.275 (CD1)
to 0.416 ns (CD0) ahead of its capture registers' mean clock at the slow
corner, 0.216 ns ahead of the earliest of them (CD1).

Sign-off
--------

::

   SIGNOFF FAIL rccb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       21 of 23 items passed, 0 s
           fail cell_area_um2: 7.5365e+05, recorded as 7.1522e+05 (within 1.43e+04)
           fail power_mw: 67.955, recorded as 66.13 (within 1.32)

Every check of the design passed (equivalence of the final netlist, scan,
crossings, timing, electrical, DRC, LVS and the rest); the record check
failed on the two figures that the spares move, against release 1.2's
rows. The figures were then recorded by a second run on the same layout
(``signoff run --record``, run ``spare_base_2``).

========================================== ====================== ======================
Figure                                     release 1.2 (full_8)   spare_1
========================================== ====================== ======================
setup, function, slow / typical / fast     +0.674 / +2.789 /      +0.625 / +2.821 /
                                           +3.549 ns              +3.588 ns
setup, shift, slow                         +6.655 ns              +6.475 ns
hold, worst of every mode and corner       +0.067 ns (fast)       +0.087 ns (fast)
``smooth_loop``, slow / typical / fast     +2.156 / +4.605 /      +2.603 / +4.858 /
                                           +5.983 ns              +6.135 ns
clock insertion pix_clk, mean, s / t / f   2.550 / 1.591 / 1.065  2.756 / 1.762 / 1.222 ns
clock insertion hclk, mean, s / t / f      0.635 / 0.428 / 0.316  0.627 / 0.429 / 0.321 ns
clock skew pix_clk, s / t / f              0.298 / 0.166 / 0.099  0.381 / 0.213 / 0.132 ns
clock skew hclk, s / t / f                 0.015 / 0.015 / 0.016  0.014 / 0.014 / 0.016 ns
clock slew at register pins                68 ps                  81 ps
cell area                                  715,218 um2            753,646 um2
final utilization                          59.1 %                 60.1 %
placed instances other than fill           45,094                 47,415
wire length                                2,373,760 um           2,414,519 um
power (est.)                               66.1 mW                68.0 mW (clock 10.1 mW)
IR drop (est.)                             0.04 %                 0.034 %
========================================== ====================== ======================

The own checks on the same build: the placed netlist (``make equivalence``)
and the final netlist (``make equivalence-final``) EQUIVALENT to the RTL (equivalence tool, spare flops unpaired and
unobserved with ``scan_en`` at 0), scan shift of all nine chains (5,737
flops, spare flops in them) SCAN PASS on the placed and the final netlist,
the four-state reset run with control outputs known, ``signoff run
--early`` on the placed DEF, the layout targets met.

The speed grade and the compact derivative were rebuilt from the same files
(``make fast-final compact-final``): their final DEFs are byte for byte
those of release 1.2 (sha256 ``582f9dad094f`` and ``d52eeab63aa3``).
