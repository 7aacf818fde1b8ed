Compact derivative, run compact_5: the released layout
=======================================================

The layout of run ``compact_4`` with the routed ECO's hold margin raised
from 0.05 to 0.1 ns for the compact derivative (``ECO_HOLD_MARGIN``).
Runs ``compact_2`` and ``compact_4`` had signed off at +0.050 and +0.049 ns
on the scan input ``scan_in[2]`` into the first register of its chain,
exactly the margin the ECO repairs to, and below the base's +0.067 ns.
Placement, tree and detailed routing are those of ``compact_4``. Then
``signoff run signoff/rccb_compact.toml --record``, whose figures are the
derivative's rows of ``runs/signoff.csv``, and ``signoff run --release``
(run ``release_compact_1``).

::

   before: setup 1.109, hold slow 0.217, fast 0.068
   drivers sized: 330 (56 inverters), cell area +1669.2 um2, 0 kept for hold
   nets routed again: 2364

The hold repair added 750 delay cells more than in ``compact_4`` (1,744
hold cells in all) and 5,289 um2 of cell area.

Sign-off
--------

::

   SIGNOFF PASS rccb_compact: 30 passed; not applicable: rebuilt, levels, faults, record

======================================= =============== ===============
Figure                                  compact_4       compact_5
======================================= =============== ===============
setup, slow / typical / fast (ns)       +0.499 / +2.873 +0.501 / +2.876
                                        / +3.627        / +3.629
hold, worst of every mode and corner    +0.049 (fast)   +0.109 (fast)
``smooth_loop``, slow / typical / fast  +2.273 / +4.631 +2.269 / +4.629
                                        / +5.998        / +5.997
cell area (um2)                         706,484         711,773
final utilization                       74.1 %          74.3 %
wire length (um)                        2,411,301       2,419,156
power (mW)                              65.8            66.0
IR drop                                 0.036 %         0.037 %
======================================= =============== ===============

The worst hold path is now ``in_pix1[8]`` into ``u_timer.px1_q[8]`` at the
fast corner. The worst setup path is unchanged (``u_sram_lb2.rdata_q[29]``
into the low-resolution unit through one ``sg13g2_nand4_1``, run record
``compact_4``).

Layout targets of the compact's own set (``scripts/layout_targets.py
--target compact`` with the clock tree report): starting utilization
68.0 %, final 74.3 %, die 3,197,539 um2 at 1.583:1, every SRAM 0.471
(CR0) to 0.574 ns (CR1) ahead of its capture registers' mean clock, leaves
of at most six loads, 3,569 free pix_clk and 101 free hclk leaf places.
Mean clock insertion at the registers, slow / typical / fast: pix_clk
1.775 / 1.125 / 0.767 ns, hclk 0.574 / 0.372 / 0.259 ns; skew pix_clk
0.406 / 0.238 / 0.146 ns, hclk 0.011 / 0.011 / 0.011 ns.

Channels of the final layout (``scripts/channel_report.py``), nets across
each mouth against the usable Metal3 and Metal5 tracks: W1 390 / 446, E1
219 / 446, W2 258 / 521, E2 343 / 521, W3 134 / 340, E3 256 / 340. Routed
SRAM buses: 514,607 um in all (the base, run ``full_7``: 579,272 um), of which 148,266 um
are read words and 250,324 um the nets into the SRAMs' input registers.

What it decided
---------------

This is the released layout of the derivative. The clean-checkout run
``full_8`` rebuilt it from committed files.
