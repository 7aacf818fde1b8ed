Release run of all four with the spare base: rccb, rccb_eco, rccb_fast and rccb_compact
======================================================================================

``make signoff NUM_CORES=4`` in a fresh clone of commit ``9af1909``, beside
the lock folder, with an empty build folder and an empty ``HOME`` (run
``full_9``). It took 69.3 minutes (``/usr/bin/time``): the base from
synthesis to GDS with its spare cells, then the metal-only ECO on the
base's routed layout, the speed grade's and the compact derivative's flows
side by side, each with its own checks, then the sign-off runs of ``rccb``,
``rccb_eco`` and ``rccb_fast`` side by side (about 43 minutes), and the
compact derivative's run once the base's had ended. ``make views`` then
built the hand-off views of all four, and ``make release`` and ``make
release-eco`` ran the release bars on the base and the ECO side by side on
the same build (runs ``release_3`` and ``release_eco_2``). The test command
ran beside it from another fresh clone of the same commit (12.8 minutes,
passed).

Memory
------

A sampler read the resident memory of the run's processes and the memory
in use on the machine every 30 seconds (141 samples during ``make
signoff``). The peak was 41.9 GB of resident memory (41.2 GB in use on the
machine of 47 GB) at 17:07, with the three sign-off runs side by side in
their DRC decks, and the test command of CI running beside them.

Final DEFs
----------

=================== ================ ==========================================
Form                sha256 (start)   the same as
=================== ================ ==========================================
``rccb``            ``c8e1398c3bc1`` run ``spare_1`` (development build)
``rccb_eco``        ``6d70e3d3b219`` run ``eco_metal_2`` (development build)
``rccb_fast``       ``582f9dad094f`` run ``full_8`` (release 1.2) and ``full_7``
``rccb_compact``    ``d52eeab63aa3`` run ``full_8`` (release 1.2)
=================== ================ ==========================================

Every figure of ``rccb`` and ``rccb_eco`` equals that of runs
``spare_base_2`` and ``eco_metal_2``, whose ``--record`` wrote their rows
of ``runs/signoff.csv``, and every figure of ``rccb_fast`` and
``rccb_compact`` equals run ``full_8``'s, but for the frozen table's
counts against the base's final layout, which now has spares (for
example, ``rccb_fast`` cells added 3,944 against 4,559; the frozen keys
themselves, ports, pins, pin order and outline, pass as before). Each run's
record check compared them (23, 24, 23 and 23 items).

Sign-off
--------

From ``build/signoff/*.log``::

   SIGNOFF PASS rccb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rccb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_compact: 31 passed; not applicable: rebuilt, levels, faults

with lock, goals and record judged in each (``PASS goals`` 9, 10, 9 and 8
items; ``PASS record`` 23, 24, 23 and 23 items). ``rccb_eco``'s frozen
check passed its seven keys (ports, pins, pin order, outline, placement,
base layers, clock tree) with nothing excepted: cells added, removed,
resized and moved 0, nets rerouted 614. DRC took about 38 minutes of the
base's run.

The own checks in the same run
------------------------------

* the base: scan shift through all nine chains (5,737 flops, the 188 spare
  flops among them) SCAN PASS and the four-state reset run (control outputs
  known) on its final netlist; the floorplan and scan target check with the
  spare counts (every item of the need matched with two spares within
  150 um); clock tree report; layout targets met;
* the ECO: change list and its bad-input cases, the patch on the spare
  masters (236 gates, 49 registers), the metal-only change (296 spares used,
  11 of them buffers for fanout; 42 dead base cells tied; 509 nets routed
  again; no instance added, removed, moved or resized), the final netlist
  EQUIVALENT to the patched RTL, scan shift of 5,737 flops SCAN PASS, the
  four-state reset run, layout targets met;
* the speed grade and the compact derivative: floorplan check of each
  target set, clock tree report, final netlist EQUIVALENT to the RTL, scan
  shift SCAN PASS, the four-state reset run, layout targets met.

Figures
-------

``rccb`` / ``rccb_eco``: setup +0.625 / +0.530 ns at the slow corner
(+2.821 and +3.588 ns typical and fast in both), shift +6.475 ns, hold
+0.087 ns at the fast corner in both, ``smooth_loop`` +2.603 / +4.858 /
+6.135 ns, power 68.0 mW, IR drop 0.034 %, 0 router violations, DRC and LVS
clean. The speed grade and the compact derivative as in run ``full_8``.
