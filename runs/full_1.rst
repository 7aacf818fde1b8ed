First full pass to GDS and sign-off
===================================

This run took the netlist of ``place_2`` (``F = 10``, the outline of
``place_1``) through detailed placement, the clock tree, global and detailed
routing, the hold ECO and the GDS, and ran the whole ``signoff run`` on it
(``full_1`` in ``runs.csv``), with four layout threads and eight for
routing. The flow scripts were those of commit ``89c2a43``; the sign-off
configuration then named the final DEF and GDS but had no entries for the
findings below.

Stages
------

Figures of the flow's own reports, at the slow corner for setup and at both
corners for hold. The routed figures come from the extracted wires read back
from SPEF (see Diagnosis).

================== ========== ========== ========== ======================
Stage              setup (ns) hold slow  hold fast  note
================== ========== ========== ========== ======================
global placement   +0.299     -0.685     -0.284     ideal clocks
detailed placement +0.627     -0.721     -0.300     setup repaired
clock tree         +1.238     +0.220     +0.096     hold repaired
global route       +0.752     +0.146     +0.067     overflow 10 tracks on 10 edges, all with free tracks
detailed route     +1.227     +0.103     +0.067     0 router violations
ECO                +1.227     +0.220     +0.085     345 hold buffers, 86 cells resized
================== ========== ========== ========== ======================

Sign-off
--------

``signoff run signoff/rccb.toml`` gave SIGNOFF FAIL with 23 checks passed.
Passed: design, size, placement, antenna, bench (15 items), grid, equiv,
parasitics, corners, macros, coverage (lines 100 %, branches 99.6 %),
mutants, exceptions, clocks, constrained, sdc, gatesim, routing, power
(65.7 mW), rtl, ir (0.39 mV, 0.03 %), lvs and goals. Function mode met
setup at every corner (+1.109 ns slow) and hold (+0.082 ns fast).

The failures, from ``build/signoff/full.log``::

   FAIL  structure    4 of 6 items passed
        fail constant_output: ahb_hrdata[15], ahb_hresp
        fail unread_input: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0], ... and 2 more
   FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer8290/X 371.9 fF (at most 300)
   FAIL  crossings    1 of 4 items passed
        fail unlisted/func: u_fabric_reset_sync.sync_q (hclk) to u_xfer.u_fabric_up_sync.sync_q (pix_clk), ...
        fail reset/pix_rst_n: hresetn to u_regs.active_q: stage 1 of 2 (u_regs.active_q) must feed one flip-flop ...
        fail synchroniser/u_xfer.*: u_xfer.st_frame_count_q[0] to u_regs.frame_count_q[0]: stage 1 of 2 ...
   FAIL  slack        36 of 42 items passed
        fail setup/shift/slow_1p08V_125C: -6.8302 ns, pix_rst_n to u_xfer.st_ack_q$_DFF_PP0_/D
        fail recovery/shift/slow_1p08V_125C: -7.269 ns, pix_rst_n to u_xfer.u_pix_up_sync.meta_q$_DFF_PP0_/RESET_B
   FAIL  drc          3 of 4 items passed, 3078 s
        fail rule/NW.b1: 1040 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   ERROR record       runs/signoff.csv has no row for rccb

Diagnosis and fixes
-------------------

- Extraction. The routed report first showed -0.514 ns of hold at the SRAM
  inputs. Its wires had no capacitance: the layout tool's extraction reaches
  the timer only once written to SPEF and read back. With the SPEF read, the
  same database met hold (+0.103 ns). The routed report and the ECO now read
  the SPEF; the first assumption, that the repair at global routing had
  removed hold delay, was wrong, and global routing keeps no repair of its
  own since the clock tree's repair leaves it 0.75 ns of setup slack.
- NW.b1. All 1,040 markers lie in the 1.44 um gap between two SRAMs stacked
  in one strip pair (LB1 over LB2, LB3 over CR2 and their east twins). The
  deck takes their n-wells as different nets and wants 1.8 um of p-well. The
  macro placement now keeps stacked SRAMs at least 1.8 um apart before
  snapping to the row grid.
- Crossings. The sign-off configuration had one synchronizer entry for all
  of ``u_xfer``. It now has the handshake levels as synchronizers, the
  settings and status transfer registers as qualified crossings, the
  synchronized resets crossing into the other domain under the reset entry,
  and the AHB-Lite address-phase flops, which hresetn releases directly in
  step with hclk, as an entry of their own with that reason.
- Structure. ``ahb_hrdata[15]`` is constant (no register has a bit 15) and
  ``ahb_hresp`` is always OKAY; the byte address, size, ``htrans[0]`` and
  ``hwdata[15]`` are unread. Each is listed with its reason from the
  interface.
- Shift slack. In scan shift test_mode joins the reset pins to the flops
  around their synchronizers, so ``pix_rst_n`` was timed from a 10 ns tester
  budget into the crossing bound of 8 ns. The tester holds both resets
  inactive while it shifts; the shift constraints now say so by case
  analysis.
- Capacitance. Repair buffers on the long write-data wires to SRAM CD2 drive
  up to 372 fF at the slow corner, against 300 fF. The ECO now repairs
  capacitance and slew with 25 % margins, since sign-off's slow corner takes
  1.12 times the nominal wire capacitance of the flow's SPEF.

Figures after the fixes are in ``full_2``.
