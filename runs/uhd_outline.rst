UHD derivative, run uhd_outline: the outline from five channel trials
======================================================================

The derivative keeps the base's two columns of five strips, so its die
height is the column (1,686.1 um) plus its three channels, and its width
follows at 1.56:1. Five outlines were taken through the flow to global
routing (``make uhd-global_route`` with a trial configuration and build
folder each), and two of them through detailed routing, at commit 60c8944
with the configurations not committed. Trials A and C ran on the netlist of
the first RTL patch (the SRAM macro alone, 31,979 cells), B, D and E on the
full patch (32,049 cells, 21 more registers); the two place and route
alike. ``scripts/channel_report.py`` counts the nets across each channel's
mouth against the Metal3 and Metal5 tracks left after the router's 0.3
adjustment, and the gcells inside the channel over the adjusted capacity.

Trials
------

===== ================== ======================= ============ ============ =================== ==============
Trial W1 / W2 / W3 (um)  Die (um)                Die (mm2)    E2 use       Channel overflow    Detailed route
===== ================== ======================= ============ ============ =================== ==============
A     132.26 155 102.06  3,343.68 x 2,143.26     7.166        315 / 516    none                not run
B     113.36 132 90.72   3,260.64 x 2,090.34     6.816        321 / 441    W2: 1 gcell, 4 H    0 violations
C     98.24 117.14 75.60 3,190.08 x 2,044.98     6.524        362 / 390    E2: 54 gcells, 76 H stopped
D     98.24 132.26 75.60 3,213.60 x 2,060.10     6.620        324 / 441    E2: 1 gcell, 1 V    0 violations
E     98.24 136.04 75.60 3,219.84 x 2,063.88     6.645        327 / 453    W2: 1 gcell, 3 H    not run
===== ================== ======================= ============ ============ =================== ==============

Trial D, channel by channel at global routing:

::

   channel  height  nets across mouth  clock  usable tracks  use   overflow gcells/tracks H, V
   W1        98.24                206      3            327   63 %   0/0, 0/0
   E1        98.24                183      5            327   56 %   0/0, 0/0
   W2       132.26                264      5            441   60 %   0/0, 0/0
   E2       132.26                324      6            441   73 %   0/0, 1/1
   W3        75.60                 71      2            252   28 %   0/0, 0/0
   E3        75.60                133      2            252   53 %   0/0, 0/0
   outside the channels: 1/1 H, 13/16 V
   [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (806.4, 921.6) (835.2, 950.4) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

Diagnosis
---------

Channel 2 decides the height. E2 carries the CR0 and CR1 words, addresses
and controls and the 76 pixel output pins; at 117.14 um (C) its 362 nets
took 93 % of 390 tracks and 54 gcells overflowed by 76 tracks, while at
132.26 um (B, D) 321 to 324 nets took 73 %. Channels 1 and 3 carry fewer
nets (W1 at most 206 across its mouth) and stay at or below 63 % at 98.24
and 75.60 um. B, D and E each leave one gcell over the adjusted capacity,
in a different channel each time, with free tracks under it. The
overflowing gcells of every trial lie mostly just outside the channels, at
W2's mouth (x 806 to 907 um), where the LB2 and LB3 read words turn from
the channel into the window's logic, and that spot does not move with the
channel heights. Both trials that were routed in detail ended with no
violation.

Outcome
-------

Trial D is the smallest outline that routed: channels of 98.24, 132.26
and 75.60 um, a core of 3,153.12 x 1,999.62 um and a die of 3,213.60 x
2,060.10 um (6,620,337 um2, 1.560:1), committed as ``flow/config_uhd.mk``
(commit 095e4ac). At its floorplan the cells, taps and SRAMs fill 50.2 %
of the core. Its own flow (``make uhd-final``) reproduces the trial's
placed layout byte for byte.

Stages of trial D (flow's own estimates, slow corner for setup):

===================== ========== ========== ========== =========
Stage                 Setup (ns) Hold slow  Hold fast  Loop (ns)
===================== ========== ========== ========== =========
global placement      +0.155     -0.717     -0.298     2.25
clock tree            +0.543     +0.234     +0.102     2.78
global route          +0.516     +0.188     +0.070     2.82
detailed route        +0.531     +0.225     +0.073     2.69
routed ECO            +0.519     +0.326     +0.122     2.69
===================== ========== ========== ========== =========

At global placement of D every SRAM read met at zero skew, by 0.155 ns
(CD2) to 0.281 ns, so by at least 0.605 ns with the 0.45 ns lead
(``flow/report_place.tcl``, added after the trials); after the tree each
SRAM is clocked 0.482 to 0.579 ns ahead of its capture registers' mean
clock. ``signoff run --only
slack,electrical`` on the final layout: setup +0.530 ns, hold +0.101 ns,
both passed.

Not checked here: the turned arrangement (strips in rows along the north
and south edges), which needs a grid of its own; channel heights between
the trials.
