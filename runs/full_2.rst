Full passes on the frozen outline
=================================

Two full passes followed ``full_1`` with its fixes: the outline of the RTL
freeze (core 2,451.36 x 1,530.90 um, 54.0 % at the floorplan), stacked SRAMs
5.22 um apart, the crossing entries, allowances and shift constraints, and
the ECO's capacitance repair. Both ran ``make signoff`` from the build of
the same commit chain with four layout threads.

full_2
------

Scripts of commit ``8b9ed40`` (outline of ``88cdacd``, SRAM spacing and ECO
buffering of ``28b1c2d``). Every check
but one passed that finished before the run was stopped for the next one
(DRC had not ended): structure, crossings and both modes' slack now passed,
with function-mode setup at the slow corner +1.14 ns at the flow's report.
Its row in ``runs.csv`` gives that report's figures, since the stopped
sign-off wrote none; the other full passes give sign-off's (function mode,
slow corner for setup, worst hold of all modes and corners).

::

   FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer8215/X 329.7 fF (at most 300)

Diagnosis: the ECO's repair had found no violation on these outputs. The
cells' Liberty gives them only ``default_max_capacitance : 0.3``, which the
layout tool's repair does not apply; with ``set_max_capacitance 0.3`` on the
design it lists them. The ECO sets that limit before its repair (commit
``5d944c6``).

full_3
------

With the limit, the ECO inserted 83 buffers on 82 nets. Sign-off: SIGNOFF
FAIL with 27 checks passed, DRC among them (3 of 3 items, 3,278 s): the
NW.b1 markers of ``full_1`` are gone with the SRAM spacing. One miss stayed::

   FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer8215/X 311.1 fF (at most 300)

Diagnosis: ``rebuffer8215`` drives a 1,006 um wire from (2088, 1200) to
(2089, 194), straight down the east column of SRAMs to CD2's write data. The
write-data register stood in channel E1, near the logic that feeds it; no
buffer can stand on the SRAMs, so the repair could not split the wire.
Fix (commit ``3bfc1af``): the registers that drive each SRAM's address,
data and enables join its read capture registers in a fenced strip of six
rows along its pin edge. After that ECO no net is above 0.26 pF nominal,
which is the limit of 300 fF at the slow corner's 1.12 times the nominal
wire capacitance. The result is ``full_4``.
