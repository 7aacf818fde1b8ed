First placement of the RTL
==========================

This run took the first RTL that synthesized to global placement, fixed the
outline from it and tuned the floorplan over four placements (``place_1a`` to
``place_1`` in ``runs.csv``). The RTL was still being edited between them, so
the cell count moved from 29,850 to 29,613. Timing is at the slow corner with
derates and uncertainty and ideal clocks, from wires estimated on the
placement, and hold also at the fast corner. The SRAM views are the kit's
slow and fast Liberty files. Detailed placement, repair, the clock tree and
routing were not run.

Synthesis
---------

The flat netlist has 29,613 cells, 5,467 of them registers, and 1,998,858 um2
with the SRAMs (497,834 um2 of cells). Synthesis met 8.695 ns by its own
estimate with 0.03 ns to spare. The count by unit comes from the second
synthesis run that keeps the modules as groups, which gives 1 % more cells.

======================== ======= ===========
Unit                     Cells   Area (um2)
======================== ======= ===========
rccb_recombine           6,531   84,379
rccb_matrix              4,916   50,591
rccb_interp              3,634   67,091
rccb_smoother            2,186   49,359
rccb_smooth_loop (two)   1,788   18,533
rccb_guide_stats         1,577   25,389
rccb_window              1,485   33,620
rccb_weight_div          1,349   26,621
rccb_sram (ten)          1,040   940,797
rccb_settings_xfer       996     20,731
rccb (top)               950     8,521
rccb_upsample            659     8,003
rccb_regs                503     10,476
rccb_line_timer          455     8,562
rccb_clear_delay         404     8,800
rccb_lowres              321     5,600
rccb_knee_slope          244     3,689
rccb_recip               206     2,275
synchronizers and gate   17      506
======================== ======= ===========

Outline
-------

The first synthesis gave 500,462 um2 of cells beside 1,501,024 um2 of SRAM.
At 54 % the core takes 3.706 mm2, and at 1.6:1 that is 403 rows by 5,069
sites, 2,433.12 x 1,523.34 um, with the die 30.24 um larger on each side. The
channels are 190.44, 190.44 and 185.22 um wide and the central area 863.84 um.
The floorplan reported 54.0 % effective utilization. The scan swap raised it
to 57 % and the port and placement buffers to 58.1 %.

Results
-------

=========================== ============ ==================================
Figure                      Value        Note
=========================== ============ ==================================
worst setup slack           +0.29 ns     ``u_smoother.x_delay_q`` to ``weighted_blue_q``
total negative setup slack  0            
smooth_loop setup slack     +0.91 ns     target at placement 1.0 ns, missed
worst hold slack, slow      -0.68 ns     SRAM ``A_DIN``, about 700 pins
worst hold slack, fast      -0.28 ns     SRAM ``A_DIN``
placement overflow          0.055        target 0.05
scan chains                 9            8 x 647 on pix_clk, 291 on hclk
cells on SRAMs, unlegalized 94 (0.24 %)  check limit 0.5 %
utilization                 58.1 %       
equivalence                 equivalent   placed netlist against RTL
=========================== ============ ==================================

From ``build/flow/place_timing.rpt``::

   0.53    0.53 ^ u_smoother.u_loop_b.y_q[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   0.36    0.90 ^ rebuffer9039/X (sg13g2_buf_1)
   ...
           0.91   slack (MET)

   u_sram_lb0.din_q[56]$_DFF_P_ to u_sram_lb0.u_mem A_DIN, hold
          -0.68   slack (VIOLATED)

   u_sram_cd2.u_mem/A_ADDR[5]              0.60    2.09   -1.50 (VIOLATED)

The hold misses are the SRAM input hold that the plan leaves to delay cells
in layout. The slew and fanout misses are nets that repair buffers after
global placement.

Changes
-------

In ``place_1a`` the worst path was an SRAM read, 6.90 ns from ``A_CLK`` to
``A_DOUT`` and then 0.82 ns through a placement buffer to a capture register
that the placer had pulled into the central area. The capture registers were
then fenced into a strip of four rows along each SRAM's pin edge, and the
read paths left the list of worst paths (``place_1b``).

The smoothing loop stayed near 0.9 ns. Its fence was shrunk from 50 % to
70 % density, which gave 1.22 ns once (``place_1c``), but later placements of
the same setting gave 0.88 to 0.93 ns and densities of 60 % and 80 % gave 0.89
and 0.81 ns. The loop path starts at a scan flop of the weakest drive whose
output fans out to a row of the loop's multiplier through 0.4 to 0.8 ns of
unsized buffers, which repair after global placement will size. The target
is open at this stage.

With an overflow target of 0.10 about 170 cells (0.46 %) stood on SRAMs after
global placement. A target of 0.05 and new scan buffers placed off the SRAMs
brought that to 94 (0.24 %), and the worst slack moved within the run to run
spread of about 0.3 ns. The east pins had been 4 um apart and spilled out of
channel E2, so the pitch now follows the channel height (2.1 um for 76 pins).

================================ ========== ========== ========== ==========
Run                              setup (ns) TNS (ns)   loop (ns)  overflow
================================ ========== ========== ========== ==========
place_1a, no capture strips      -0.035     -0.035     0.81       0.097
place_1b, capture strips         -0.188     -1.593     0.86       0.102
place_1c, loop fence at 70 %     +0.442     0          1.22       0.102
place_1, overflow 0.05           +0.292     0          0.91       0.056
================================ ========== ========== ========== ==========

Constraints
-----------

With test_mode free in the flow constraints, synthesis missed hclk by
4.63 ns on a path from test_mode through the reset bypass to
``ahb_hreadyout``, and by 2.72 ns from ``hresetn`` on the same bypass once
test_mode alone was cut. Both paths exist only in scan shift, where they have
40 ns, so the flow constraints hold test_mode at 0 and leave scan_en free.

The early sign-off run on ``build/flow/placed.def`` passed lock, sdc,
constrained and exceptions in both modes (SIGNOFF PARTIAL), with a trial
configuration that gives the scan ports the tester budget in function mode
too. Without that entry the sdc check fails on the scan ports' delays.

Not checked
-----------

Detailed placement, repair, clock tree, routing and DRC were not run, so the
DRC column is empty. The supply grid passed the connectivity check of the
floorplan (every shape of VDD and VSS joined, SRAM pins included); cells are
joined to the rails only once placement is legal. The removal checks of the reset bypass in scan shift get
no repair in the flow, since test_mode is held at 0 there. The layout
picture and the floorplan check ran on the DEF of this run.
