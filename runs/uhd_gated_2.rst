UHD derivative, run uhd_gated_2: the first full sign-off of the gated layout
===========================================================================

``signoff run signoff/rccb_uhd.toml`` on the layout of commit 31cab41 (the
gates moved to their registers' centres), before the gates' own probes
were added. It took 41.0 minutes.

Result
------

::

   FAIL  electrical   18 of 19 items passed, 345 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn
   FAIL  record       20 of 23 items passed, 0 s
           fail power_mw: 59.522, recorded as 70.695 (within 1.41)
           fail setup_slack_ns: 0.77029, recorded as 0.52973 (within 0.174)
   SIGNOFF FAIL rccb_uhd (not signed off): 29 passed; failed: electrical, record

The record failed as expected, since the derivative's row of
``runs/signoff.csv`` still held release 1.4's figures. The port buffer
check failed on ``hresetn``: at placement it drove one buffer, but the
repair against the built tree split its loads and left the reset pins of
three address-phase registers and of the fabric reset synchronizer on the
port net itself. In release 1.4 the same scripts happened to leave it
alone. After the tree's repair an input port that drives anything but
buffers and inverters now gets a buffer of its own
(``flow/cts_repair_uhd.tcl``; it buffered ``hresetn`` and ``test_mode``).

Moving the gates to their registers cut the clock network from 7.61 to
7.08 mW. Mutants: 29 of 30 by the design's bench with the locked probes,
the survivor being mutant 14 (the test input of CD0's capture gate stuck at
1, which leaves that gate open and changes no output). That is what the
gates' own probes catch (run ``uhd_gated_3``).

======================= ============
Figure                  this run
======================= ============
power, workload         59.52 mW
setup, slow             +0.770 ns
hold, fast              +0.117 ns
DRC, LVS                clean
global route overflow   none in any channel, 9 gcells by 12 tracks outside them
======================= ============
