Release 1.5, run full_12: clean-checkout sign-off of all five
=============================================================

``make signoff NUM_CORES=4`` in a fresh clone of commit 094e3bf beside the
locked limits, with an empty build folder and ``HOME``, then ``make views``
and ``make release-uhd`` in the same build. CI (``.ci/run`` on a fresh
clone of commit 2ec9b5e) ran beside it for its first 20 minutes.

Result
------

``make signoff`` ended with exit status 0 after 69.7 minutes. The machine
had at most 41.8 GB in use, in the first wave with CI beside it, and 28.1
GB in the second (memory sampled every 30 s, other work included)::

   SIGNOFF PASS rccb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rccb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_uhd: 31 passed; not applicable: rebuilt, levels, faults

Lock, goals and record were judged in each run, and the layout targets of
all five were met (``build/signoff/layout_targets*.txt``).

============== ============== =============== ========= ========= =========
Form           final DEF      same as         setup     hold      power
============== ============== =============== ========= ========= =========
rccb           c8e1398c3bc1   full_9, full_11 +0.625 ns +0.087 ns 67.95 mW
rccb_eco       6d70e3d3b219   full_9, full_11 +0.530 ns +0.087 ns 68.03 mW
rccb_fast      582f9dad094f   full_9, full_11 +0.169 ns +0.075 ns 76.74 mW
rccb_compact   d52eeab63aa3   full_9, full_11 +0.501 ns +0.109 ns 66.01 mW
rccb_uhd       fae7f9896651   uhd_gated_3     +0.653 ns +0.122 ns 59.51 mW
============== ============== =============== ========= ========= =========

(sha256, first 12 digits; setup at the slow corner, hold at the fast.)

The derivative's power split (``build/uhd/power_split/uhd.rst``) is that
of run ``uhd_gated_3``: 59.51 mW on the workload, 68.21 mW estimated at the
product's line timing.

``make views`` built the views of all five. Those of the four other forms
equal run ``full_11``'s file for file (``diff -r``), apart from the date
stamps in the GDS headers and the scratch folder. The derivative's models
are new: clock to ``out_valid`` 3.355 / 2.033 / 1.293 ns (slow / typical /
fast, late), against release 1.4's 2.999 / 1.838 / 1.196 ns, with the
output register's clock now below its gate.

``signoff run --release`` on ``rccb_uhd`` of the same build (run
``release_uhd_2``, 16.8 minutes, the kit's extra DRC rules left out as at
every release) ended SIGNOFF PASS with 31 checks passed. Its mutants,
counted by the design's bench alone, were caught at 96.7 % (29 of 30) and
90.0 % (18 of 20)::

   note: survivor 14 (all): rccb_clock_gate.sv:8: u_recombine.u_output_gate.test_mode stuck at 1 at pin SCE of u_sram_cd0.u_capture_gate.u_cell
   note: survivor 97 (control): rccb_smoother.sv:54: 'tm_line != 12'd1' stuck at 1, in the logic of u_smoother.line_run
   note: survivor 109 (control): rccb_line_timer.sv:126: u_timer.line_q is never reset

Mutant 14 leaves one capture gate open, which changes no output; the gates'
probes catch it, but an extra bench does not count at a release. Mutant 97
is the smoother's line 1 taken as a smoothing line, caught only by the
locked probes in every form. Mutant 109 survives every bench (run record
``uhd_gated_3``).
