Release 1.6, run full_14: all five laid out, the ECO's spares out of place
=========================================================================

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit da55524 (the ECO script's read buffer mended, the speed grade still
without driver sizing) beside the locked limits, with an empty build
folder and ``HOME``.

Result
------

All five layouts and their own checks ended well; the compact derivative's
routed ECO buffered 25 SRAM read nets over 50 fF. In the first wave of
sign-off runs:

- ``rccb`` passed every check that had run (lock, design, size, structure,
  placement, equiv, crossings, antenna, grid, bench, electrical,
  parasitics, slack, corners, coverage, macros, constrained, clocks,
  exceptions, sdc, routing, gatesim, mutants, rtl, power, ir) when the run
  was stopped in DRC, to free memory for run ``full_15``;
- ``rccb_fast`` failed slack as in run ``full_13`` (-0.145 ns, which the
  driver sizing of commit 96e66e7 mends) and electrical
  (``max_cap15093/X`` at 321.6 fF against 300);
- ``rccb_eco`` failed setup by 0.613 ns at the slow corner (3 of 12,005
  endpoints, 1.237 ns in all)::

     fail setup/func/slow_1p08V_125C: -0.61278 ns (at least 0),
       u_smoother.u_guide_stats.center_q[16]$_DFF_P_/Q to spare_register_gated_6_sdfrbpq_1_3/D

The failing path is the edge stop's 16-bit subtract into the step
register, mapped onto spare ``nand2``/``o21ai`` pairs that lie in eleven
arithmetic groups (0 to 9 and 12), and arrives at 11.17 ns. The spare
groups stood where the plan of release 1.3 put them, which was sized from
the need on release 1.2's base; the mended line timer gave the base a new
global placement, and the guide statistics moved away from those groups.
The compact and UHD sign-off runs did not start.

What changed
------------

``make spare-need`` on this run's routed base gave the need of the edge
stop on the new placement (278 items), and ``make spare-plan`` the plan
from it (69 groups: 40 arithmetic, 29 register; 841 spares with 207 ties
and diodes before the generic grid). Both generated files are committed
at a4c93e5. The base's global placement comes before the spare step, so the
need's places hold for the base that carries the new groups.
