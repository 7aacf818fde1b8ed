Speed grade, run fast_1: the base's scripts at 7.407 ns
=======================================================

``make fast-final`` on commit ``dc2818a``: the frozen RTL synthesized at the
grade's period and laid out by the base's scripts unchanged (floorplan,
clock tree with repeaters every 151 um and leaves of eight, each SRAM joined
two levels above the leaf of most of its capture registers, repair at
margin 0), followed by ``signoff run signoff/rccb_fast.toml --only
slack,clocks,electrical``. Four threads, eight for routing; the flow took
about 12 minutes to the final layout.

Stages (flow's own estimates, slow corner for setup)
----------------------------------------------------

===================== ========== ========== ========== =========
Stage                 Setup (ns) Hold slow  Hold fast  Loop (ns)
===================== ========== ========== ========== =========
global placement      -0.089     -0.719     -0.298     1.16
detailed placement    +0.005     -0.726     -0.301     1.57
clock tree            +0.049     +0.221     +0.086     1.02
global route          +0.049     +0.215     +0.080     0.99
detailed route        -0.013     +0.200     +0.064     1.19
routed ECO            +0.000     +0.235     +0.095     1.18
===================== ========== ========== ========== =========

Synthesis at 7.407 ns: 32,178 cells (32,094 at 8.695 ns), estimated met with
0.03 ns to spare.

Sign-off (slack, clocks, electrical)
------------------------------------

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.006745 ns (at least 0),
           u_sram_cd2.u_mem/A_DOUT[9] to u_sram_cd2.rdata_q[9]$_DFF_P_/D;
           2 of 11768 endpoints miss, by 0.008583 ns in all
   PASS  electrical   19 of 19 items passed

Worst hold at the fast corner +0.084 ns (into ``u_sram_cr1.u_mem/A_WEN``).
345 endpoints lie within 0.3 ns of zero, all but four of them SRAM read
captures, spread over all ten SRAMs (CR0 47, CR1 42, CD2 42, LB3 36, LB0 36,
LB1 35, CD0 35, LB2 25, CR2 22, CD1 21).

The failing path, slow corner::

   clock network to u_sram_cd2.u_mem/A_CLK       2.7015  (level 29 of the tree)
   u_sram_cd2.u_mem/A_DOUT[9]              6.8234  9.5249
   u_sram_cd2.rdata_q[9]/D                         9.5253  arrival
   capture clock (clkbuf_leaf_499, level 31)      10.0248
   clock uncertainty                      -0.3000
   clock reconvergence pessimism           0.1098
   library setup time (sg13g2_sdfrbpq_1)  -0.3161
   required                                        9.5186
   slack                                          -0.0067

What it decided
---------------

* The SRAM read sets the floor: 7.407 - 0.3 - 6.82 - 0.32 leaves -0.04 ns at
  zero skew. The base's hookup gave leads of 0.35 ns on the mean (clock tree
  report), but only 0.19 ns to CD2's least-served capture register, whose
  leaf parts from the SRAM's branch near level 10, so the 5 % derates act
  on about 2 ns of separate branches.
* The tree is 32 to 38 levels deep (2.52 to 2.59 ns of insertion delay):
  the builder raised the 100 um asked for between repeaters to 151 um, and
  most levels are single repeaters on the trunk.
* The hclk leaves are full: 37 leaves, 32 with eight loads, five free places.
* The smoothing loop keeps +1.07 ns at sign-off; its worst path spends
  0.86 ns in one ``sg13g2_buf_1`` (``rebuffer9031``) driving 159 fF.

These led to review rows 18 to 21 and to run ``fast_2``.
