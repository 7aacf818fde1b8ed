Compact derivative, run compact_3: weak drivers sized after the tree
=====================================================================

The layout of run ``compact_2`` with ``flow/size_drivers.tcl`` added at the
end of the post-tree hook (``flow/cts_repair_compact.tcl``): every signal
buffer and inverter whose output slew at the slow corner exceeds 0.4 ns on
placement estimates is sized up within its family, unless that takes a hold
path below the hold margin, and legalized. The reason is in run record
``drivers_1``: placement's timing-driven repair makes the read side's
``rebuffer`` cells, the repair after the tree takes some of them down to
drive 1 on paths that meet, and nothing sizes them up again. Built with
``make compact-final`` in a build folder of its own
(``COMPACT_BUILD_DIR``) from the working tree, before commit
``5689608``, which also sizes drivers in the ECO (run ``compact_4``);
floorplan and placement are those of ``compact_2``.

::

   drivers sized: 502 (137 inverters), cell area +2266.2 um2, 0 kept for hold
   driver slew at the slow corner: worst 1.361 -> 0.400 ns, above 0.40 ns 502 -> 0

Stages (flow's own estimates, slow corner for setup)
----------------------------------------------------

===================== ================== ================== =============
Stage                 compact_2          compact_3          Loop (2 / 3)
===================== ================== ================== =============
clock tree            +1.059             +1.110             2.37 / 2.62
global route          +0.575             +0.746             2.33 / 2.58
detailed route        +0.990             +1.109             2.18 / 2.41
routed ECO            +0.560             **+0.095**         2.22 / 2.38
===================== ================== ================== =============

Hold after the routed ECO: +0.250 ns slow, +0.096 ns fast (``compact_2``:
+0.249, +0.095). Global route: 13 gcell edges over the adjusted capacity by
16 tracks, all with free tracks, 3,121,378 um of wire.

What went wrong
---------------

The sizing gained 0.05 to 0.17 ns up to detailed routing, and the routed
ECO then lost 1.01 ns of it. The ECO's capacitance repair, which holds every
net to 0.3 pF less a 25 % margin on the routed wires, buffered 196 long
nets (``compact_2``: 106), 160 of them with ``sg13g2_buf_1``. The worst path
after it::

   u_sram_lb3.rdata_q[29]/Q (sg13g2_sdfrbpq_1)    0.51    2.26
   rebuffer10262/X (sg13g2_buf_1)                  0.55    2.81
   max_cap14524/X (sg13g2_buf_1)                   0.87    3.68
   _44795_/Y (sg13g2_nand4_1)                      1.01    5.07
   ... the low-resolution difference ...
   u_smoother.u_lowres.x_red[15]/D                         9.55
   slack                                                  +0.10

The same pattern limits ``compact_2`` after its ECO (+0.560 ns through
``rebuffer10880`` and ``max_cap14447``, both ``sg13g2_buf_1``) and made the
base's released worst path (``drivers_1``).

Fix, taken to run compact_4
---------------------------

The routed timing ECO sizes weak drivers too, after its capacitance repair
and before its hold repair, on the extracted wires and without moving any
other cell (``ECO_DRIVER_SIZING=1`` for the compact derivative only; the
base's, the ECO revision's and the speed grade's layouts do not change).
