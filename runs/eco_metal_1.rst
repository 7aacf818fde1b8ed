The trial metal-only ECO, run eco_metal_1
=========================================

The edge stop with the pipelined compare (``eco/rtl.patch`` of commit
``91ad43f``) as a metal-only change of the spare base of run ``spare_1``,
by ``make eco-spare-synth eco-changes eco-patch eco-equivalence eco-gates``
on the files of commit ``71a8fc3`` (``NUM_CORES=8``), then ``signoff run
signoff/rccb_eco.toml`` (run ``eco_metal_1``). The change writes its own
database beside the base's (``build/eco/flow``); the base's routed database
is read, not changed, so the run is the trial on a scratch copy that the
plan asks for, and its result the first candidate of ``rccb_eco``.

Mapping
-------

Synthesis onto the spare masters alone: 35,872 cells, 5,598 registers, 9 s.
The change list against the base (``changes.txt``, as expected)::

   49 new registers, 18 changed cones, 2842 cones restructured with the same values on 8192 patterns
   reuse by value: 41 of 45 candidates proved equal
   patch: 236 gates, 49 registers, 18 pins reconnected

=========================== ====== =========================== ======
Master                      Cells  Master                      Cells
=========================== ====== =========================== ======
sg13g2_nand2_1              63     sg13g2_mux2_1               21
sg13g2_inv_1                42     sg13g2_a21oi_1              20
sg13g2_o21ai_1              34     sg13g2_nand3_1              13
sg13g2_nor2_1               22     sg13g2_xor2_1, xnor2_1      11, 10
sg13g2_sdfrbpq_1, gated     28     sg13g2_sdfrbpq_1, hclk, pix 14, 7
=========================== ====== =========================== ======

No buffer and no delay cell in the mapping (synthesis's buffers drop out of
the patch, which reuses their input nets).

Assignment (``assign.log``)::

   285 items on spares
   distance from the place its fan-in and fan-out want: median 12 um, 90 % 26 um, largest 59 um
   distance from the place the patch alone wants: median 16 um, largest 69 um

The first distance is measured with every other item on its spare, the
second against the need's places on the released base of release 1.2.

The change
----------

Three runs stopped before this one. The script first read the patch and
the assignment as JSON, for which the layout tool's Tcl has no package;
both are now read in their Tcl form. The next stopped on ``cannot name
spare_register_gated_14_sdfrbpq_1_0_Q u_smoother.edge_q[9]``. Register ``edge_q[10]`` reads ``edge_q[9]``, and
the reader had already created the net under that name. The script now
names every register's output first. The second run wrote the renamed nets
with unescaped brackets, so the netlist showed them as bits of a bus
(``\u_smoother.step_q [8]``), unlike the base's names, and the scan trace of
the final netlist stopped on them (``KeyError``). The names are now escaped
as the base's. The run of this record::

   spares used: 285
   base cells left dead, inputs tied: 42
   nets routed again: 498
   antenna violations: 0

Detailed routing of the 498 nets ended with 0 violations; global routing
put one jumper on one net for an antenna. No instance was added, removed,
moved or resized (the script's own check, and sign-off's frozen check).

Paths of the change against the extraction (``flow/report_change.tcl``,
before any spare buffer)::

   u_smoother.edge_q*      12 registers, setup   4.123 ns (slow), hold   0.169 ns (fast)
   u_smoother.step_q*      16 registers, setup   0.818 ns (slow), hold   0.330 ns (fast)
   u_smoother.weight_q*    11 registers, setup   6.673 ns (slow), hold   0.224 ns (fast)
   u_regs.edge_*            7 registers, setup   8.985 ns (slow), hold   0.195 ns (fast)
   u_xfer.xfer_edge_*       7 registers, setup  16.911 ns (slow), hold   0.310 ns (fast)
   u_xfer.edge_*            7 registers, setup   6.843 ns (slow), hold   0.317 ns (fast)

The compare, in its own cycle, has 4.1 ns to spare through 13 spare gates
in nine arithmetic groups; the subtract into ``step_q`` is the change's
worst path. The whole design: setup +0.784 ns, hold +0.234 / +0.098 ns
(slow / fast), against +0.802, +0.234 and +0.098 ns on the base.

Checks
------

The final netlist EQUIVALENT to the patched RTL (equivalence tool); scan
shift of the nine chains, 5,737 flops, SCAN PASS; the four-state reset run
with control outputs known.

::

   SIGNOFF FAIL rccb_eco (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 268 s
   FAIL  electrical   13 of 19 items passed, 159 s
           fail fanout/func/slow_1p08V_125C: 11 pins over; worst _27192_/Y 13 (at most 8), u_xfer.load_q$_DFF_PP0_/Q 12 (at most 8)

Frozen (ports, pins, pin order, outline, placement, base layers, clock
tree; nothing under except): cells added 0, removed 0, resized 0, moved 0,
nets rerouted 604. Setup +0.529 / +2.821 / +3.588 ns (slow / typical /
fast), the worst into ``step_q``; hold +0.087 ns (fast), the base's path.
The record check failed on the base's figures of release 1.2, as for
``spare_1``.

The electrical check failed on the cells' fanout limit of 8: eleven base
nets took new loads beyond it. ``u_xfer.load_q`` drives the pixel shadow's
load and took the seven new hold muxes of EDGE's shadow (12 loads);
``_27192_`` took five (13). The patch reuses a base net, or the nearest of
its buffered copies with room, and where every copy is full it had no
choice. Next run: such a net hands its new loads to a spare BUF_4 near them
(run ``eco_metal_2``).
