Placement at weight precision 10
================================

This run took the RTL with ``F = 10`` through synthesis, the floorplan and
global placement (``place_2`` in ``runs.csv``), with ``make place`` at four
threads. It decided the weight precision and showed that the restructured
smoothing loop meets its target once synthesis bounds it. Timing is at the
slow corner with derates, uncertainty and ideal clocks, from wires estimated
on the placement; hold is also given at the fast corner. Detailed placement,
repair, the clock tree and routing were not run.

Weight precision
----------------

The statement of work sets ``F`` within 6 to 10, nearest 32,000 cells. The
count rises with ``F`` (29,613 cells at 8 in ``place_1``, 30,647 at 9 in a
trial synthesis of the RTL of that time) and every value stays below the
estimate, so ``F = 10`` comes nearest. The flat netlist of this run has
32,094 cells, 5,549 of them registers, and 2,026,633 um2 with the SRAMs
(525,609 um2 of cells). Synthesis met 8.695 ns by its own estimate with
0.03 ns to spare.

Synthesis holds the registers of each loop (``y_q``) to 5.0 ns among
themselves. Without that bound it spent the loop's slack on area, and the
placed loop had 0.91 ns in ``place_1``.

Cells by unit
-------------

The count by unit comes from the second synthesis that keeps the modules as
groups, 31,898 cells in all (the flat netlist has 0.6 % more, from buffers
at module edges that the flat run places differently). A count covers every
instance of the module; each module's own cells, without its submodules.

======================== ======= ===========
Unit                     Cells   Area (um2)
======================== ======= ===========
rccb_recombine           6,437   83,924
rccb_matrix              4,899   50,571
rccb_interp              3,939   70,238
rccb_smoother            2,538   52,262
rccb_smooth_loop (two)   2,249   22,740
rccb_weight_div          1,726   33,901
rccb_sram (ten)          1,714   1,568,140
rccb_guide_stats         1,579   25,383
rccb_window              1,452   33,165
rccb_settings_xfer       997     20,767
rccb (top)               928     8,286
rccb_recip               809     7,574
rccb_upsample            675     8,143
rccb_regs                509     10,522
rccb_line_timer          454     8,526
rccb_clear_delay         409     8,793
rccb_lowres              316     5,560
rccb_knee_slope          243     3,680
synchronizers and gate   25      898
======================== ======= ===========

Outline
-------

The outline of ``place_1`` stands: core 2,433.12 x 1,523.34 um, die 30.24 um
larger on each side. On this netlist the floorplan reports 54.7 % effective
utilization (cells, taps and macros over the core), against 54.0 % at
``F = 8``. The outline is derived again at RTL freeze.

Results
-------

=========================== ============ ==================================
Figure                      Value        Note
=========================== ============ ==================================
worst setup slack           +0.30 ns     ``u_xfer.m_b1_q[1]`` to ``u_upsample.u_matrix.rounded_q[52]``
total negative setup slack  0
smooth_loop setup slack     +2.12 ns     target at placement 1.0 ns, met
worst hold slack, slow      -0.685 ns    SRAM inputs, TNS -365 ns
worst hold slack, fast      -0.284 ns    SRAM inputs, TNS -154 ns
placement overflow          0.0558       target 0.05
scan chains                 9            8 x 657 or 658 on pix_clk, 291 on hclk
cells on SRAMs, unlegalized 89 (0.21 %)  check limit 0.5 %
utilization                 54.7 %       at the floorplan; 58.8 % after placement
equivalence                 equivalent   placed netlist against RTL
=========================== ============ ==================================

From ``build/flow/place_timing.rpt``::

   Startpoint: u_smoother.u_loop_b.y_q[2]$_DFFE_PP_
   Endpoint: u_smoother.u_loop_b.y_q[13]$_DFFE_PP_
   Path Group: smooth_loop
           5.92   data arrival time
           2.12   slack (MET)

   Startpoint: u_xfer.m_b1_q[1]$_DFFE_PP0P_
   Endpoint: u_upsample.u_matrix.rounded_q[52]$_DFF_P_
   Path Group: pix_clk
           0.30   slack (MET)

   hclk period_min = 4.72 fmax = 212.05
   pix_clk period_min = 8.40 fmax = 119.10

The worst pixel path runs from a shadow register of the matrix through the
multiplier into its rounding register. Its 0.30 ns is the margin left for
the clock tree and routing.
The hold misses are SRAM input hold, left to delay cells after the clock
tree, as in ``place_1``.

Not checked
-----------

Detailed placement, repair, clock tree, routing and DRC were not run, so the
DRC column is empty.
