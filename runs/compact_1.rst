Compact derivative, run compact_1: the middle channels blocked through legalization
====================================================================================

``make compact-global_route`` with the compact's first floorplan: the outline
of the specification (section Compact derivative), channels of 133.74,
156.42 and 102.06 um, south pins at 5.76 um, the speed grade's clock tree
settings, and a placement density limit of 20 % over W2 and E2 between
their capture strips, kept for the whole flow. The run was made in the
development build and repeated from commit ``57a2474`` with
``POST_GLOBAL_PLACE_TCL`` set back to the scan stitch alone; both gave the
same global route to the track.

Global route failed
-------------------

::

   [INFO GRT-9038] Overflow of the first routes: 85641 tracks on 35708 gcell edges
   [INFO GRT-9038] Overflow: 40953 tracks on 19798 gcell edges, 10767 edges short of tracks.
   [INFO GRT-9011] Tightest area (1512.0, 489.6) (1540.8, 518.4) um: 274% of what detailed routing can fill; 12.5% of the die is above 100%.
   [WARNING GRT-1285] 1371 nets must cross the edge of the area from (1440.0, 511.2) to (2249.8, 676.8) um, but at these settings the router counts 624 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The base's global route began at 24,758 tracks of overflow and ended with
none. Channel by channel (``scripts/channel_report.py`` on the tree's DEF
and the router's congestion report):

======= ======= ================== ===== ============== ==================
Channel Height  Nets across mouth  Clock Usable tracks  Overflow H (gcells/tracks)
======= ======= ================== ===== ============== ==================
W1      133.74  549                26    446            1015 / 4372
E1      133.74  337                23    446            6 / 7
W2      156.42  797                65    521            782 / 5566
E2      156.42  829                64    521            785 / 5515
W3      102.06  283                25    340            4 / 5
E3      102.06  364                20    340            17 / 20
======= ======= ================== ===== ============== ==================

Outside the channels, 8,707 gcells overflowed vertically, nearly all along
the die's west and east edges beside the SRAM columns.

Cause
-----

Of the nets across E2's mouth, 275 were single tie nets to the reset pins
of capture registers, 64 leaf clock nets and 51 scan enable nets. Their
drivers stood in the central area: the tie cell of
``u_sram_cr0.rdata_q[5]`` at x = 1,411 um, its register at 1,864 um, and
``clkbuf_leaf_230_pix_clk`` 450 um north of its five registers in E1.
Legalization treats the density limit as a full blockage. With the fenced
strips closed to them and the rest of the channel blocked, these cells went
to the nearest free rows, and every one left a wire back through the
mouth. In the base, with no limit, these cells stood in the channel beside
their registers, and only 4 reset nets and 12 clock nets crossed E2's
mouth. Along the die's edges, 332 nets (31 of them clock nets) joined cells
west of x = 600 um in W1 with cells in W2; with no SRAM layer free for a
vertical wire over the column, they ran in the 30 um margin. The tree of run
``compact_4`` has 137 such nets, 1 of them a clock net.

Timing before the failure (flow's estimates, slow corner for setup): setup
-0.029 ns at global placement, -2.510 ns after legalization, +0.614 ns
after the tree; the smoothing loop +2.32 ns at placement.

Fix, taken to run compact_2
---------------------------

The density limit stays for global placement, where it keeps logic out of
W2 and E2, and is taken off before legalization (flow/place_compact.tcl).
