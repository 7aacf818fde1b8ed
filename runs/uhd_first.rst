UHD derivative, run uhd_first: the first full sign-off
=======================================================

``signoff run signoff/rccb_uhd.toml --record`` on the layout of ``make
uhd-final`` (trial D of run ``uhd_outline``, commit 095e4ac with the bench
patch of the time), alone on the machine apart from the bench's own runs,
with ``patience = 2``. It took 41.0 minutes; the machine had at most 18.2 GB
in use (sampled every 30 s, the other work included). DRC with the kit's
extra rules ended 2,453 s after the start and LVS 1,032 s.

Result
------

29 checks passed and one failed::

   ERROR frozen       0 of 1 items passed, 208 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (RM_IHPSG13_1P_512x64_c2_bm_bist) for instance (u_sram_cd0.u_mem)
   SIGNOFF FAIL rccb_uhd (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The frozen check reads the start layout, the base's final DEF, with the
views that the configuration names, and the derivative named only the
1024x64. The configuration now lists the 512x64 as a macro that is not in
this design, so that the base's layout can be read. ``signoff run
--only frozen,macros,size,placement`` then passed frozen (ports and pin
order, 2 of 2) and noted that the 512x64 is not placed at this level.

Figures
-------

=================================== ==========================================
Figure                              Value
=================================== ==========================================
setup, function mode, slow          +0.530 ns, CD2's read into ``rdata_q[6]``
setup, typical / fast               +2.618 / +3.469 ns
setup, shift mode, slow             +6.269 ns
hold, worst of every mode and corner +0.101 ns (fast, into CD2's ``A_DIN[20]``)
``smooth_loop``, slow / typ / fast  +2.634 / +4.856 / +6.132 ns
clock insertion pix_clk, mean       2.271 / 1.428 / 0.969 ns
clock insertion hclk, mean          0.533 / 0.349 / 0.247 ns
port skew pix_clk, slow             0.129 ns of 0.5
clock slew at register pins         103 ps (typical)
power, workload                     70.7 mW
IR drop VDD / VSS                   0.028 / 0.044 %
wire                                2,611,940 um
mutants (extra bench)               30 of 30 and 20 of 20 caught
coverage                            683 of 683 lines, 234 of 234 branches
routing, antenna, DRC, LVS          0 violations, 0, 0, clean
rtl check                           226 of 19,680 points on random cycles
=================================== ==========================================

The worst setup path is the SRAM read, as planned: CD2 clocked 0.509 ns
ahead of its capture registers' mean clock (``make uhd-clock-tree-report``)
leaves it +0.530 ns. The goals passed: SRAM area 2,639,461 um2, two output
pixels per cycle, latency offset 24 with no spread, die ratio 1.560.

The run wrote the derivative's rows of ``runs/signoff.csv``. The bench
patch was completed after this run (the widths test's 3,836-pixel frame at
a 2,118-cycle period among others), so run ``uhd_second`` ran the checks
that read the bench again with ``--record``.

Run uhd_second
--------------

``signoff run --only lock,design,bench,mutants,coverage,gatesim,power,frozen
--record`` with the final bench patch and the corrected configuration (the
same layout): all eight passed, frozen 2 of 2 (ports and pin order against
the base's final layout). Bench 15 of 15 on the RTL and 22 of 22 on the
netlists, mutants 30 of 30 and 20 of 20 with the extra bench (96.7 % and
95.0 % with the design's bench alone, the base's two survivors), coverage
100 % of lines and branches, power 70.7 mW; the bench figures it recorded
equal run ``uhd_first``'s.
