Run full_10: clean-checkout sign-off of all five, stopped in the second wave
=============================================================================

``make signoff NUM_CORES=4`` in a fresh clone of commit 7c316f1 beside the
locked limits, with an empty build folder and an empty ``HOME``; CI
(``.ci/run`` on another fresh clone of the same commit) ran beside it and
passed in 770 s.

The five layouts were built side by side after the base's. Their final DEFs
(sha256, first 12 digits):

============== ============= ==========================================
Form           Final DEF     Against
============== ============= ==========================================
rccb           c8e1398c3bc1  run ``full_9``: the same
rccb_eco       6d70e3d3b219  run ``full_9``: the same
rccb_fast      582f9dad094f  run ``full_9``: the same
rccb_compact   d52eeab63aa3  run ``full_9``: the same
rccb_uhd       4313b982e88e  runs ``uhd_first`` and ``uhd_second``: the same
============== ============= ==========================================

The first wave passed::

   SIGNOFF PASS rccb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rccb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rccb_fast: 31 passed; not applicable: rebuilt, levels, faults

DRC with the kit's extra rules took 1,263 to 1,309 s of each and LVS 674 to
699 s. The second wave started the compact derivative's run and the UHD
derivative's, which stopped at once::

   signoff run: error: argument --out: expected one argument

The Makefile's second wave named ``SIGNOFF_UHD_OUT`` and ``UHD_LAYOUT``,
which the edit that added the wave had not defined. The run was stopped
there, with the compact derivative's DRC under way; at most 40.3 GB were in
use on the machine (CI included). Both names are defined in commit
df9dee8, and run ``full_11`` repeated the whole from a clean checkout of
that commit.
