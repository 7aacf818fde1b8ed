Compact derivative, run compact_2: the first routed layout
===========================================================

``make compact-final`` with the fix of run ``compact_1``: the density limit
over W2 and E2 holds in global placement only (flow/place_compact.tcl).
Everything else as in ``compact_1``. Then ``signoff run
signoff/rccb_compact.toml`` on the layout (no record row existed yet).

Channels and global route
-------------------------

``scripts/channel_report.py`` on the tree's DEF and the router's
congestion report, against run ``compact_1``:

======= ======= ======================== ================== ==========================
Channel Height  Nets across mouth (1/2)  Usable tracks      Overflow H gcells (1/2)
======= ======= ======================== ================== ==========================
W1      133.74  549 / 390                446                1015 / 3
E1      133.74  337 / 219                446                6 / 0
W2      156.42  797 / 249                521                782 / 0
E2      156.42  829 / 281                521                785 / 0
W3      102.06  283 / 133                340                4 / 0
E3      102.06  364 / 244                340                17 / 0
======= ======= ======================== ================== ==========================

::

   [INFO GRT-9038] Overflow of the first routes: 23862 tracks on 20413 gcell edges
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1396.8, 892.8) (1425.6, 921.6) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 3118933 um

The base's global route: 24,758 tracks of first overflow, 20 gcell edges
over by 25 tracks at the end, 3,095,422 um. The tightest area lies at the
central area's east edge beside CD1, not in a channel. Detailed routing
ended with no violation.

Stages (flow's own estimates, slow corner for setup)
----------------------------------------------------

===================== ========== ========== ========== =========
Stage                 Setup (ns) Hold slow  Hold fast  Loop (ns)
===================== ========== ========== ========== =========
global placement      -0.029     -0.721     -0.299     2.32
detailed placement    +1.222     -0.737     -0.306     2.47
clock tree            +1.059     +0.218     +0.096     2.37
global route          +0.575     +0.197     +0.075     2.33
detailed route        +0.990     +0.226     +0.066     2.18
routed ECO            +0.560     +0.249     +0.095     2.22
===================== ========== ========== ========== =========

Sign-off
--------

All 30 checks that could be judged passed; the record check failed since
``runs/signoff.csv`` had no row for the derivative yet. Setup +0.316 /
+2.871 / +3.633 ns (slow / typical / fast), hold +0.050 ns at the fast
corner, ``smooth_loop`` +2.079 / +4.547 / +5.965 ns, 65.5 mW, IR drop
0.043 %, final utilization 74.0 %, 2,405,128 um of wire, DRC and LVS clean.

The worst setup path runs through two ``sg13g2_buf_1`` in a row: a
placement ``rebuffer`` that the post-tree repair had sized down (0.89 ns)
and a capacitance repair buffer of the routed ECO (0.69 ns)::

   u_recombine.clear_q[127]/Q              0.37    2.43
   rebuffer10880/X (sg13g2_buf_1)          0.89    3.32
   max_cap14447/X (sg13g2_buf_1)           0.69    4.01

The worst hold path is the scan input ``scan_in[2]`` into the first
register of its chain, at +0.050 ns, exactly the ECO's hold margin of
0.05 ns, below the base's +0.067 ns.

What it decided
---------------

The floorplan routes. Two things were left for the next runs: the weak
drivers (runs ``compact_3`` and ``compact_4``) and a hold margin above the base's (run
``compact_5``).
