Driver sizing, run drivers_1: weak buffers on the SRAM read side
=================================================================

The released layouts of commit ``7750026`` were read stage by stage, and
``flow/size_drivers.tcl`` (commit ``a5c389a``) was run on a copy of the speed
grade's post-tree database ``4_1_cts.odb`` with ``4_cts.sdc``, both corners,
placement estimates and a hold margin of 0.1 ns. Four threads.

Cause
-----

The worst sign-off path of ``rccb_fast`` spends 0.97 ns in one buffer of
drive 1::

   u_sram_lb0.rdata_q[14]/Q               0.0916  0.3829   2.3104
   rebuffer10057/X (sg13g2_buf_1, 199 fF) 1.2588  0.9704   3.2808
   _45684_/Y (sg13g2_a22oi_1)             0.2255  0.4942   3.7749
   ...
   slack (MET)                                      0.1691

The buffer stands at the capture register in the strip beside ``u_sram_lb0``
and drives four gates of the low-resolution unit about 1 mm away. It was
made as ``sg13g2_buf_2`` by the repair inside timing-driven global
placement, which stays in the netlist (no buffer named ``rebuffer*`` exists
before global placement, 2,592 exist after it). The setup repair after the
tree sizes every cell for slack and area together, on paths that meet as
well. With a margin of 0.2 ns it took 395 cells down, this buffer among
them. The path still read +0.416 ns with ``sg13g2_buf_1`` against the
estimate, 0.216 ns above the margin, where ``sg13g2_buf_2`` gives +0.784 ns.

No later step looked at it again. Global routing has no repair in this flow
(``SKIP_INCREMENTAL_REPAIR``), although its estimate put this path at
-0.058 ns, the worst of the stage. The routed ECO repairs only capacitance
and slew limits and hold. The buffer's 180 fF and 1.14 ns lie well inside
the Liberty limits of 0.3 pF and 2.51 ns less the ECO's 25 % margin, and
its hold repair leaves paths that meet setup as they are.

======================= ============ ========= ========= ============ ===============
Stage                   Cell         Load (fF) Slew (ns) Slack (ns)   Repair
======================= ============ ========= ========= ============ ===============
global placement        buf_2        163       0.52      +1.000       made here
placement repair        buf_2        163       0.52      +0.969       setup, margin 0
clock tree              buf_1        164       1.03      +0.416       setup, margin 0.2
global route            buf_1        227       1.43      -0.058       none
detailed route          buf_1        176       1.11      +0.358       none
routed ECO              buf_1        180       1.14      +0.324       limits and hold
sign-off                buf_1        199       1.26      +0.169
======================= ============ ========= ========= ============ ===============

Slack is that of the path through the buffer at the slow corner, with ideal
clocks before the tree. The smoothing loop's ``rebuffer9031`` took the same
course (``sg13g2_buf_2`` at 165 fF and +1.573 ns after placement,
``sg13g2_buf_1`` at 178 fF and +0.938 ns after the tree, 141 fF and 0.78 ns
at sign-off). In the base, ``rebuffer9806`` after ``u_sram_lb1.rdata_q[29]``
went from ``sg13g2_buf_2`` to ``sg13g2_buf_1`` after the tree at +1.443 ns
(margin 0) and reaches 231 fF and 1.46 ns at sign-off. That path appears in
the base's own route report at 8.695 ns (115 MHz), with 0.89 ns in the
buffer and +1.13 ns of slack. The base's worst sign-off path (+0.674 ns,
``u_sram_lb1.rdata_q[5]``) has two more such stages, ``max_cap14599`` (79 fF,
0.55 ns) and ``max_cap14647`` (127 fF, 0.72 ns). Both were inserted at drive 1
by the ECO's capacitance repair, which took that path from +1.618 to
+0.955 ns against the routed wires.

Weak drivers in the final layouts
---------------------------------

Signal buffers and inverters of the final layouts, timed with the sign-off
extraction of the slow corner. A cell counts as near when the worst path
through it lies within 1 ns of the design's worst slack.

=============================================== ============ ============
Figure                                          rccb_fast    rccb
=============================================== ============ ============
worst setup slack                               +0.168 ns    +0.672 ns
signal buffers and inverters                    6,349        6,920
output slew above 0.3 ns                        1,164        1,414
output slew above 0.4 ns                        519          573
of these near the worst slack                   112          80
load above 60 fF per unit of drive              505          567
of these near the worst slack                   107          75
above both 0.4 ns and 60 fF per unit            493          550
output slew above 1.0 ns (near)                 241 (52)     214 (28)
pix_clk endpoints within 1 ns, slow driver      25 of 838    33 of 710
smooth_loop endpoints within 1 ns, slow driver  25 of 31     32 of 32
=============================================== ============ ============

Above 0.4 ns the speed grade has 372 ``sg13g2_buf_1``, 129 ``sg13g2_inv_1``,
17 ``sg13g2_buf_2`` and one ``sg13g2_inv_2``. Of these 351 are
placement's rebuffers (86 near) and 69 are cells of synthesis (22 near).
The base has 394, 145, 28 and 6.

The bound is 0.4 ns. The cells' slow tables reach that slew at about 60 fF
per unit of drive, and the two counts pick nearly the same cells (493 of
519). Below it lies the body of the distribution, and a bound of 0.3 ns
would double the count with cells still under 60 fF per unit of drive. The
inverters are sized too, since they are a quarter of the cells above the
bound and the base's worst loop path runs through ``_39439_``
(``sg13g2_inv_1``, 96 fF, 0.57 ns).

Trial on the post-tree layout of rccb_fast
------------------------------------------

::

   drivers sized: 428 (104 inverters), cell area +2155.5 um2, 0 kept for hold
   driver slew at the slow corner: worst 1.328 -> 0.398 ns, above 0.40 ns 427 -> 0

======================================= ============ ============
Figure (placement estimates)            Before       After
======================================= ============ ============
setup, pix_clk group                    +0.196 ns    +0.196 ns
setup, smooth_loop group                +0.938 ns    +1.562 ns
``u_sram_lb0.rdata_q[14]`` path         +0.416 ns    +0.988 ns
hold, slow corner                       +0.218 ns    +0.218 ns
hold, fast corner                       +0.101 ns    +0.101 ns
cell area                               2,202,629    2,204,784 um2
``rebuffer10057``                       buf_1        buf_4
``rebuffer9031``                        buf_1        buf_4
======================================= ============ ============

Of the 428 cells, 173 went from ``sg13g2_buf_1`` to ``sg13g2_buf_4`` and 115
to ``sg13g2_buf_2``, the rest as needed. The pix_clk group keeps its worst
path, the read of ``u_sram_cr2`` into ``rdata_q[45]``, which has no buffer.
Legalization moved cells by 10.5 um at most and placement checks passed.
On the base's post-tree layout the step sized 445 cells (+1,919.6 um2) and
kept ``scan_in_buffer_4`` for hold, without which the fast corner's hold
slack fell from +0.099 to +0.089 ns. Hold was unchanged with it.

The same cell changes applied to the released final layouts, with the
sign-off extraction's wires left as they were, give the speed grade
+0.172 ns (now the ``u_sram_cr2`` read), +1.525 ns on the loop and +0.874 ns
on the ``u_sram_lb0`` path, and the base +0.834 ns, with hold unchanged at
both corners. That estimate ignores the moves and the new routes, and 78 of
the speed grade's sized cells still read above 0.4 ns there (0.63 ns at
most).

Not checked
-----------

The step is not yet part of a configuration, so it has not run through
routing, the ECO or sign-off. The ECO's capacitance repair holds every net
to 225 fF whatever drives it and inserts drive-1 buffers, as on the base's
worst path. The post-tree step cannot reach those.
