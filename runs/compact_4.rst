Compact derivative, run compact_4: weak drivers sized in the routed ECO too
============================================================================

The layout of run ``compact_3`` with the driver sizing run again in the
routed timing ECO (``ECO_DRIVER_SIZING=1``), after the capacitance repair
and before the hold repair, on the extracted wires: sized cells are
legalized with every other cell locked, and only their nets are routed
again. Placement, tree and detailed routing are those of ``compact_3``
(the routed DEFs are equal byte for byte). Then ``signoff run
signoff/rccb_compact.toml`` in full.

::

   before: setup 1.109, hold slow 0.217, fast 0.068
   drivers sized: 330 (56 inverters), cell area +1669.2 um2, 0 kept for hold
   driver slew at the slow corner: worst 1.413 -> 0.406 ns, above 0.40 ns 335 -> 4
   nets routed again: 891

The ECO's 196 capacitance repair buffers are now 45 ``sg13g2_buf_1``, 48
``buf_2``, 99 ``buf_4`` and 4 ``buf_8`` (``compact_3``: 160 ``buf_1``, 31
``buf_2``, 5 ``buf_4``).

Before and after
----------------

=============================================== ============ ============ ============
Figure                                          compact_2    compact_3    compact_4
=============================================== ============ ============ ============
drivers sized after the tree / in the ECO       0 / 0        502 / 0      502 / 330
setup after the routed ECO, flow (ns)           +0.560       +0.095       +0.723
setup at sign-off, slow / typical / fast (ns)   +0.316 /     not signed   +0.499 /
                                                +2.871 /     off          +2.873 /
                                                +3.633                    +3.627
``smooth_loop`` at sign-off, slow (ns)          +2.079                    +2.273
hold at sign-off, fast (ns)                     +0.050                    +0.049
cell area (um2)                                 702,697                   706,484
power (mW)                                      65.5                      65.8
=============================================== ============ ============ ============

The worst setup path now spends its time in logic rather than in weak
buffers: the placement ``rebuffer`` after ``u_sram_lb2.rdata_q[29]`` stays
at drive 1 but with 0.28 ns of slew, the ECO's buffers behind it are
``buf_2`` and ``buf_4``, and 1.04 ns go to one ``sg13g2_nand4_1`` of the
low-resolution difference on 64 fF, which the sizing, limited to buffers
and inverters, leaves alone::

   u_sram_lb2.rdata_q[29]/Q                0.50    2.34
   rebuffer10234/X (sg13g2_buf_1)          0.37    2.71
   max_cap14514/X (sg13g2_buf_2)           0.36    3.07
   max_cap14564/X (sg13g2_buf_4)           0.34    3.41
   _44795_/Y (sg13g2_nand4_1)              1.04    4.70
   ... u_smoother.u_lowres.x_red[15]/D     slack +0.499

The sign-off run passed all 30 checks (a record row was written in a
scratch checkout and not kept, since the next run changes the layout).
The layout targets of the compact's own set were met: starting
utilization 68.0 %, final 74.1 %, SRAM leads 0.464 to 0.577 ns, leaves of
at most six loads, 3,569 free pix_clk and 101 free hclk leaf places.

What it decided
---------------

The driver sizing stays in both places. Hold at the fast corner is still
the scan input ``scan_in[2]`` at +0.049 ns, below the base's +0.067 ns, so
run ``compact_5`` raises the ECO's hold margin.
