UHD derivative, run uhd_gated_1: the first gated layout
=======================================================

``make uhd-final`` on commit e7840c4 (the gating patch, RTL frozen there)
with the lead step that passes a clock gate (commit 31cab41's
``flow/cts_repair_fast.tcl``), then ``signoff run signoff/rccb_uhd.toml
--only power,slack,clocks``. Synthesis gave 31,471 cells and 5,580
registers (release 1.4: 32,039 and 5,570), since the enable multiplexers of
the transfer, shadow and status registers went into the gates. The flow
took 70 s from the netlist to GDS at four threads.

Result
------

::

   PASS  slack        36 of 36 items passed, 120 s
   PASS  power        4 of 4 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 164 s
   figures: power_mw=59.99 period_ns=8.695 setup_slack_ns=0.3863 hold_slack_ns=0.11685

======================= ============ ============
Figure                  ``full_11``  this run
======================= ============ ============
power, workload         70.70 mW     59.99 mW
registers               29.88 mW     23.60 mW
SRAM macros             21.88 mW     19.41 mW
clock network           8.68 mW      7.61 mW
other logic             10.25 mW     9.37 mW
setup, slow             +0.530 ns    +0.386 ns
hold, fast              +0.101 ns    +0.117 ns
least SRAM lead, mean   0.482 ns     0.484 ns
least SRAM lead, single 0.424 ns     0.479 ns
======================= ============ ============

The SRAM macros take 2.5 mW less because their data pins no longer follow
the write data bus on reads. The lead step joined every SRAM's clock to a
net above its capture gate (``u_sram_*_clock_below_gate 0`` in the clock
tree report), and the gated capture registers of each SRAM now share one
small subtree, so the earliest of them is within 0.02 ns of their mean.

The clock tree report showed the gates where global placement had left
them, pulled by their enables: the shadow gate 233 um from the centre of
its 127 registers and five SRAM gates over 100 um from theirs. The next
layout moves each gate to its registers' centre after global placement
(``flow/place_uhd.tcl``).
