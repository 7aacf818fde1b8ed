Speed grade, run fast_2: designed SRAM leads, a shallower tree, room on the leaves
===================================================================================

``make fast-final`` on commit ``ebfd22e`` with the grade's own settings
(flow/config_fast.mk and flow/cts_repair_fast.tcl): repeaters every 300 um,
sink clusters of at most six, each SRAM joined at the first tree net that
arrives at least 0.45 ns before its capture registers' mean clock, and
setup repaired to a margin of 0.2 ns after the tree. Then ``signoff run
signoff/rccb_fast.toml --only slack,clocks,electrical``. The same layout was
then signed off in full as run ``fast_full``.

Stages (flow's own estimates, slow corner for setup)
----------------------------------------------------

===================== ========== ========== ========== =========
Stage                 Setup (ns) Hold slow  Hold fast  Loop (ns)
===================== ========== ========== ========== =========
global placement      -0.089     -0.719     -0.298     1.16
detailed placement    +0.005     -0.726     -0.301     1.57
clock tree            +0.196     +0.218     +0.101     0.94
global route          -0.058     +0.176     +0.088     1.01
detailed route        +0.179     +0.205     +0.080     1.26
routed ECO            +0.180     +0.221     +0.096     1.26
===================== ========== ========== ========== =========

Placement is that of ``fast_1`` (the same netlist, floorplan and placement
settings). Global routing's estimate read two paths from ``u_sram_lb0`` to
the low-resolution unit at -0.058 ns; extraction after detailed routing
read them at +0.18 ns, so the run went on to route. Global route: 20 gcell
edges over the adjusted capacity, all with free tracks.

Clock tree (builder's summary and the clock tree report of the final layout)
-----------------------------------------------------------------------------

======================================== ================ =================
Figure                                   fast_1           fast_2
======================================== ================ =================
pix_clk tree depth                       32 to 38         17 to 21
pix_clk latency at build (slow)          2.52 to 2.59 ns  1.64 to 1.71 ns
pix_clk mean insertion, final (slow)     2.698 ns         1.782 ns
pix_clk largest leaf load                8                6
hclk leaves, largest load, free places   37, 8, 5         49, 6, 101
least SRAM lead over capture mean        0.280 ns (CD2)   0.503 ns (LB0)
largest SRAM lead over capture mean      0.389 ns         0.574 ns (LB1)
======================================== ================ =================

Sign-off (slack, clocks, electrical)
------------------------------------

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed

Setup +0.169 / +1.958 / +2.527 ns (slow / typical / fast), hold +0.226 /
+0.148 / +0.075 ns. The worst setup path, slow corner::

   u_sram_lb0.rdata_q[14]/CLK                      1.9275
   u_sram_lb0.rdata_q[14]/Q             0.3829     2.3104
   rebuffer10057/X (sg13g2_buf_1, 199 fF) 0.9704   3.2808
   ... 24 cells of the low-resolution difference ...
   u_smoother.u_lowres.x_red[14]/D                 8.3424  arrival
   required (clock 9.1154, uncertainty -0.3, CRPR +0.0375, setup -0.3413)
                                                   8.5116
   slack                                          +0.1691

The next endpoints: ``u_sram_cr2.rdata_q[45]`` +0.172 ns (SRAM read),
``u_upsample.u_matrix.rounded_q[35]`` +0.251 ns, ``u_sram_cd1.rdata_q[46]``
+0.330 ns, ``u_recombine.out_g1[0]`` +0.349 ns. The SRAM reads moved from
-0.007 ns to +0.172 ns and above.

What it decided
---------------

The grade closes at 135 MHz with this flow, so no third attempt was made.
The worst path left is the one the plan named: an SRAM capture register in
the west column driving the low-resolution unit through one weak buffer
(0.97 ns in ``sg13g2_buf_1`` on 199 fF); it is the first place to look for
margin in a later change.
