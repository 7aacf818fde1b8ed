The metal-only ECO with spare buffers for fanout, run eco_metal_2
=================================================================

Run ``eco_metal_1`` on the same base (run ``spare_1``) with one change to
``flow/eco_metal.tcl`` (commit ``9c70484``): a base net that the new loads
take over the cells' fanout limit of 8 hands them, and the base loads
nearest the buffer where the net is still over, to the free spare BUF_4
nearest to those loads. ``make eco-patch eco-equivalence eco-gates``
(``NUM_CORES=8``), then ``signoff run signoff/rccb_eco.toml --record``,
whose figures are ``rccb_eco``'s rows of ``runs/signoff.csv``.

Mapping and assignment are those of ``eco_metal_1`` (236 gates, 49
registers, 285 spares, median 12 um and largest 59 um from the place that
their fan-in and fan-out want). From ``flow/eco_metal.log``::

   fanout: _24432_ over 8, spare buffer spare_register_gated_0_buf_4_0 9.4 um from its new loads takes 3
   fanout: u_xfer.load_q over 8, spare buffer spare_arithmetic_26_buf_4_0 18.2 um from its new loads takes 7
   ... (11 nets, buffers 3.3 to 40.4 um from their new loads)
   spare buffers for fanout: 11
   spares used: 296
   base cells left dead, inputs tied: 42
   nets routed again: 509
   antenna violations: 0

Spares used by master: nand2 63, sdfrbpq 49 (28 gated, 14 ``hclk``, 7
``pix_clk``), inv 42, o21ai 34, nor2 22, mux2 21, a21oi 20, nand3 13, xor2
11, buf_4 11, xnor2 10; no delay cell. By group: 240 from arithmetic
groups, 52 from register groups, 4 from two generic groups. So the edge
stop takes, of the masters it needs, at most a quarter of the spares of any
one (a21oi 20 of 85, nand2 63 of 216; flops 28 of the 56 gated, 14 of the
28 ``hclk``), and leaves 1,277 spares.

Paths of the change (``flow/change_timing.rpt``), slow setup and fast hold
against the extraction::

   u_smoother.edge_q*      12 registers, setup   4.161 ns (slow), hold   0.169 ns (fast)
   u_smoother.step_q*      16 registers, setup   0.818 ns (slow), hold   0.333 ns (fast)
   u_smoother.weight_q*    11 registers, setup   6.673 ns (slow), hold   0.224 ns (fast)
   u_regs.edge_*            7 registers, setup   8.985 ns (slow), hold   0.192 ns (fast)
   u_xfer.xfer_edge_*       7 registers, setup  17.159 ns (slow), hold   0.307 ns (fast)
   u_xfer.edge_*            7 registers, setup   6.821 ns (slow), hold   0.314 ns (fast)

No repair by rewiring was needed: the change's worst setup path is the
subtract into ``step_q`` at +0.818 ns in the flow's report and +0.530 ns at
sign-off, and its least hold +0.169 ns at the fast corner, over the
released base's +0.067 ns.

Checks
------

The final netlist EQUIVALENT to the patched RTL (equivalence tool, exit 0);
scan shift of the nine chains, 5,737 flops, SCAN PASS; the four-state reset
run with control outputs known.

::

   SIGNOFF PASS rccb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed

============================================ ==============================
Figure                                       eco_metal_2
============================================ ==============================
frozen keys                                  ports, pins, pin_order, outline,
                                             placement, base_layers, clock_tree;
                                             nothing under except
cells added, removed, resized, moved         0, 0, 0, 0
nets rerouted (sign-off's count)             614
instances moved (goal: at most 2 %)          0 %
setup, function, slow / typical / fast       +0.530 / +2.821 / +3.588 ns
setup, shift, slow                           +6.475 ns
hold, worst of every mode and corner         +0.087 ns (fast, a base path)
``smooth_loop``, slow / typical / fast       +2.603 / +4.858 / +6.135 ns
max fanout                                   no pin over 8
power (est.)                                 68.0 mW
IR drop (est.)                               0.034 %
registers in the netlist                     5,598 (49 of them used spares)
============================================ ==============================

The worst setup path is the subtract into the step register
(``u_smoother.u_guide_stats.left_q[16]`` to
``spare_register_gated_7_sdfrbpq_1_0``). The record check is not applicable
in a run that records. The crossing check's table
(``crossings/crossings.tsv``) takes the seven paths from the spare flops of
EDGE's transfer copy into those of its pixel shadow under the listed entry
``qualified/u_xfer.xfer_*``, by the names of their output nets; sign-off's
equiv and rtl checks passed with the used spares in place.
