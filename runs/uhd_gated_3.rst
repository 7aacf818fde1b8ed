UHD derivative, run uhd_gated_3: sign-off of the gated layout with --record
==========================================================================

``signoff run signoff/rccb_uhd.toml --record`` on the layout of commit
b7767c1 (input ports buffered after the tree's repair) with the gates' own
probes of commit de02854 as a second extra bench, while CI and the gating
equivalence jobs ran beside it. It took 37.9 minutes and wrote the
derivative's rows of ``runs/signoff.csv``.

Result
------

::

   PASS  mutants      2 of 2 items passed, 2270 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 109 (control): rccb_line_timer.sv:126: u_timer.line_q is never reset
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS rccb_uhd: 30 passed; not applicable: rebuilt, levels, faults, record

=================================== ==================== ====================
Figure                              ``full_11`` (1.4)    this run
=================================== ==================== ====================
power, workload                     70.70 mW             59.51 mW
setup, function mode, slow          +0.530 ns            +0.653 ns
setup, typical / fast               +2.618 / +3.469 ns   +2.520 / +3.399 ns
hold, worst of every corner         +0.101 ns            +0.122 ns (fast)
synthesis cells                     32,039               31,461
clock insertion pix_clk, mean       2.271 / 1.428 / 0.969 2.219 / 1.394 / 0.942 ns
clock skew pix_clk                  0.198 / 0.141 / 0.119 0.255 / 0.141 / 0.081 ns
SRAM lead, least mean / single      0.482 / 0.424 ns     0.511 / 0.508 ns
free leaf places pix_clk, hclk      1,816 and 99         3,400 and 131
global route, in a channel          1 gcell edge (E2)    none
IR drop                             0.04 %               0.04 %
DRC, LVS                            clean                clean
=================================== ==================== ====================

The capture gate's test input stuck at 1 (mutant 14 in run
``uhd_gated_2``) is caught here by the gates' probes; the design's bench
alone leaves it, as any enable stuck open. Mutant 109 leaves the line
timer's line count without a reset. It survives every bench: the count is
loaded at every start of frame, and what reads it before that is qualified
by the timer's run flag, so it is likely equivalent, which was not proved.

The power split (``make uhd-power-split`` on this run, set against
``full_11``) gives 11.18 mW less at the workload, 7.89 mW of it in the new
gates' banks and the clock buffers below them, 2.47 mW in the SRAM macros
(their data pins no longer follow the write data bus on reads) and the rest
in logic and the clock trunk. Of the new gates' saving 2.28 mW falls in the
blanking. At the product's line timing the saving is estimated at
11.13 mW, from 79.33 to 68.21 mW.
