Functional ECO of the edge stop
===============================

The edge stop of ``eco/rtl.patch`` was added to the routed base of run
``full_4`` by ``make eco-synth eco-changes eco-patch eco-equivalence
eco-gates`` with ``NUM_CORES=6`` on the files of commit ``790ede1`` (run
``eco_1``). The base database came from a build identical to ``full_4``.
A second run from an empty ``build/eco`` gave the same patch, DEF and
netlist byte for byte. A sign-off trial followed on a scratch configuration
in ``build/``.

Stages and run times
--------------------

============================ ======= ==================================================
Target                       Time    Result
============================ ======= ==================================================
``eco-synth``                16 s    32,287 cells, 5,583 registers (34 new)
``eco-changes``              11 s    34 new registers, 18 changed cones, list as expected
``eco-patch``                67 s    200 gates and 34 registers copied, 41 cells swept
``eco-equivalence``          63 s    EQUIVALENT (exit 0)
``eco-gates``                8 s     SCAN PASS on 5,583 flops, RESET X PASS
``eco-changes-test``         6 s     change list fails on a wrong expected set
sign-off trial (``-j 6``)    8.9 min 15 checks passed
============================ ======= ==================================================

The equivalence check took 3 minutes in its first passing run.

What each run decided
---------------------

1. Synthesis restructures much of the unchanged logic. A structural compare
   of the two synthesized netlists found 1,856 endpoints whose cones differ.
   Under the same 8,192 random patterns 1,838 of them give the same values,
   so only 18 cones count as changed: ``u_smoother.weight_q[10:0]`` and
   ``ahb_hrdata[8]`` and ``[5:0]``. The write decode did not change. This
   list and the 34 new registers equal ``eco/expected_changes.txt``.
2. The first patch reused nets of the synthesized base, found by name in
   the routed netlist. The equivalence check refuted it at
   ``ahb_hrdata[0]`` within a minute, because the base's repair had rebuilt
   logic under old gate names.
3. The second patch reused nets of the routed netlist with the same values.
   The check ended INCONCLUSIVE after 12 minutes, with its suspects in the
   cone of ``u_smoother.edge_q[7]``. Comparisons of wide guide words agree
   on every random pattern and still differ. Proved one by one, 6 of 58
   such matches were false.
4. The patch now reuses a net only where its structure is the same or the
   SMT solver proves it equal (52 of 58). The check passed.
5. The hclk leaves had five free places for 14 new hclk registers. Five
   ``u_regs`` registers took a leaf 140 to 340 um from the leaf's nearest
   pin. The other nine hang on ``clknet_7_0_0_hclk`` and
   ``clknet_7_3_0_hclk``, two inverters above the leaves, up to 131 um
   away, so no clock buffer was added. The pix_clk and smoother registers
   all found a leaf within 53 um, the smoother's behind
   ``u_smoother.u_clock_gate``. Scan insertion in the hclk chain, whose
   scan enable nets are mostly full, lengthened it by up to 651 um a
   register.
6. With no setup margin the repair left ``u_smoother.edge_q[7]`` at
   +0.28 ns in the flow's report. A margin of 0.5 ns on the ECO's cells
   sized 27 of them and added 79 buffers, and the flow then reported
   +0.93 ns. Sign-off gives that endpoint +1.05 ns.
7. The repair moved one base cell (``_51738_``) by a site to make room for
   a cell it enlarged, and the moved-cell limit was seen to fail on it at
   0.001 %. Base cells are now locked through the repair too, and none
   moves. The repair's own options were then cut to OpenROAD's, which
   gave the same netlist and sign-off figures.

Layout figures
--------------

From the ECO's logs, against the routed base.

============================== ==========================================
Figure                         Value
============================== ==========================================
cells added                    345 (254 by the patch, 91 by the repair)
cells removed                  41 (dead cones and their repair buffers)
cells resized, moved           0, 0
moved-cell limit               896 (2 % of 44,800 instances)
farthest legalization          84.8 um
nets routed again              428 by the patch, 190 by the repair
router violations, antennas    0, 0
loads moved to buffered copies 31
============================== ==========================================

Timing in the flow's reports (slow corner for setup, both corners for hold,
extracted wires read back from SPEF):

============= ========== ========== ========== =========
Stage         setup (ns) hold slow  hold fast  loop (ns)
============= ========== ========== ========== =========
base ECO      +0.927     +0.229     +0.082     2.28
patched       -1.477     +0.229     +0.083     2.28
repaired      +0.928     +0.231     +0.083     2.28
============= ========== ========== ========== =========

Sign-off trial
--------------

``signoff run CONFIG -j 6 --only frozen,equiv,structure,crossings,timing,routing,placement,antenna``
with a configuration like ``signoff/rccb.toml`` whose design lists the
patched RTL and whose files come from ``build/eco``. Its frozen table::

   [frozen]
   start = "build/flow/final.def"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
   except = ["u_regs.edge_threshold_q*", "u_regs.edge_enable_q*", "u_xfer.xfer_edge_threshold_q*", "u_xfer.xfer_edge_enable_q*", "u_xfer.edge_threshold_q*", "u_xfer.edge_enable_q*", "u_smoother.edge_q*"]
   reason = "the edge stop adds 34 registers, each a new sink on an existing clock net"

All 15 checks passed (structure, crossings, antenna, equiv, placement,
frozen, electrical, parasitics, slack, corners, clocks, constrained,
exceptions, sdc, routing). The verdict was SIGNOFF PARTIAL, as for any run
with ``--only``. DRC and LVS were not run.

=================================== ========================== ==========================
Figure                              ECO                        base (``full_4``)
=================================== ========================== ==========================
cells_added, removed, resized       345, 41, 0
cells_moved, nets_rerouted          0, 652
setup, func, slow / typ / fast      +0.675 / +2.782 / +3.548   +0.674 / +2.789 / +3.549
setup, shift, slow / typ / fast     +6.523 / +7.128 / +7.453   +6.655 slow
hold, func, slow / typ / fast       +0.244 / +0.151 / +0.068
hold, shift, slow / typ / fast      +0.244 / +0.151 / +0.068
hold, worst                         +0.068                     +0.067
smooth_loop, func, slow             +2.156
clock skew, latency (pix_clk, slow) 0.298, 2.552 ns            0.298, 2.550 ns
port skew                           0.153 ns                   0.151 ns
wire length, vias                   2,406,437 um, 308,510      2,373,755 um, 305,282
router violations                   0                          0
=================================== ========================== ==========================

Endpoints of the changed logic at sign-off, function mode:

============================= ========== ==========
Endpoints                     setup slow hold fast
============================= ========== ==========
``u_smoother.edge_q`` D       +1.054     +0.147
``u_smoother.weight_q`` D     +6.661     +0.221
``u_regs.edge_*`` D           +8.674     +0.163
``u_xfer.xfer_edge_*`` D      +16.644    +0.334
``u_xfer.edge_*`` D           +6.257     +0.309
``ahb_hrdata[8]``, ``[5:0]``  +5.384     +0.333
scan inputs of new registers  +7.174     +0.144
============================= ========== ==========

The shift-mode setup slack fell from +6.655 to +6.523 ns. Its worst path is
now the new crossing from ``u_xfer.xfer_edge_threshold_q[5]`` into the pixel
shadow, held to the 8 ns maximum delay.
