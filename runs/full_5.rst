Clean-checkout sign-off beside the lock
=======================================

``make signoff NUM_CORES=4`` in a fresh clone of commit ``35ea11a``, placed
beside the lock folder so that lock, goals and record were judged, with an
empty build folder (run ``full_5``). The flow took about 10 minutes to GDS
and the sign-off 60, 3,866 s of it in the DRC deck with the kit's extra
rules, on a machine shared with other runs. ``signoff run signoff/rccb.toml
--release`` ran on the same layout at the same time (run ``release_1``,
28 minutes, DRC 1,693 s without the extra rules, as a release of over 10,000
cells runs them).

The layout is the same as in ``full_4``: every stage's slack, the ECO's
counts and every figure of the sign-off report repeat exactly.

Record
------

The release run failed only in record::

   FAIL  record       21 of 22 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio

The aspect ratio is a figure of the new outline goal, so it had never been
recorded. ``signoff run signoff/rccb.toml --only placement,goals --record``
on the same layout wrote it (1.5784), and the file was committed as
``3aa9ccd``. The make run reached its record check after that, so it compared
against the file with the new row, and passed.

Sign-off
--------

From ``build/signoff/full.log``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  antenna      1 of 1 items passed, 233 s
   PASS  macros       7 of 7 items passed, 255 s
   PASS  bench        15 of 15 items passed, 276 s
   PASS  crossings    7 of 7 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  electrical   19 of 19 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  corners      12 of 12 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 475 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  constrained  19 of 19 items passed, 515 s
   PASS  clocks       16 of 16 items passed, 515 s
   PASS  sdc          23 of 23 items passed, 517 s
   PASS  gatesim      22 of 22 items passed, 535 s
   PASS  routing      6 of 6 items passed, 787 s
   PASS  power        4 of 4 items passed, 915 s
   PASS  rtl          7 of 7 items passed, 1132 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  lvs          10 of 10 items passed, 1796 s
   PASS  drc          3 of 3 items passed, 3866 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rccb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the outline: die area 3,997,292 um2 (3,997,000 to
3,997,600) and aspect ratio 1.578 (1.55 to 1.65). The project's own checks in
the same make run passed: the scan shift through all nine chains (5,549
flops, SCAN PASS), the four-state reset run, and the layout targets.

The path group ``smooth_loop`` in the sign-off timing reports
(``timing/func/CORNER/setup.rpt``) has a setup slack of +2.156 ns at the slow
corner, +4.605 ns at the typical and +5.983 ns at the fast one.

What the run estimated or left out
----------------------------------

Each ``note:`` line of the log, by check.

=========== =====================================================================
Check       Note
=========== =====================================================================
size        the design has 31,291 of the 64,000 cells that the locked limits plan
structure   two constant outputs and seven unread inputs, all listed with reasons
equiv, rtl  compared with scan_en = 0 only, and without the nine scan outputs
rtl         not a full proof: 350 of 19,597 compare points (the clear
            interpolator's divider output ``u_interp.clear_q``) rest on 20,000
            random cycles
coverage    six points in constant functions or in code that constants switch
            off are not counted
crossings   shift mode only shifts the chains and was not searched; the
            hresetn entry is listed with its reason and not verified; only the
            structure is checked, so Gray coding, pulse widths and the data's
            stability are left to the bench
corners     the extraction rules are nominal only, and the slow and fast RC are
            the nominal capacitance times 1.12 and 0.88 (an estimate)
constrained hresetn and pix_rst_n are timed by set_max_delay alone
mutants     survivors 4, 19 and 97 (line count bit 10, the smoother's clock
            enable stuck at 1, line 1 counted as a smoothing line)
routing     the router's checker skips some LEF58_ENCLOSURE rules, and nets with
            a non-default rule were held to the LEF's spacing
power       activity from a run without cell delays, so glitch power is left
            out (66.1 mW is an estimate)
ir          static drop with ideal supplies on the 49 TopMetal1 pin shapes of
            each net
lvs, drc    the SRAM is a black box, not checked inside
drc         density was not checked (the block has no metal fill); at the
            release run the kit's extra rules were left out, as for any
            release of over 10,000 cells
=========== =====================================================================

The SRAM's fast timing view is characterized at -55 C and stands for the
fast corner at -40 C, so the fast-corner SRAM arcs are an estimate too.
