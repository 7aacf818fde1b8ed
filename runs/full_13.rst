Release 1.6, run full_13: the mended line timer in all five, first try
=====================================================================

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 1ecedc1 (the line timer that takes ``in_eol`` on a line's first pair
as a marker error) beside the locked limits, with an empty build folder and
``HOME``. CI (``.ci/run`` on another fresh clone of 1ecedc1) ran beside it
and passed in 838 s.

Result
------

The base's layout and its checks, and the layouts of ``rccb_eco``,
``rccb_fast`` and ``rccb_uhd`` with their checks, ended well. The compact
derivative's routed timing ECO stopped with a script error::

   Error: eco_hold.tcl, 73 Wrong # args.:odb::Rect_xMin self  argument 2

so ``make signoff`` stopped before the sign-off runs. The new layout is the
first in which an SRAM read net passes the ECO's 50 fF, which makes the
script buffer it (25 such nets); that branch read the pin's place with one
call that named two methods. It reads it with two calls since commit
da55524.

The flow's own timing after the routed ECO (slow corner, nominal
extraction):

============== ========= =========
Form           setup     hold fast
============== ========= =========
rccb           +0.896 ns +0.099 ns
rccb_fast      +0.035 ns +0.106 ns
rccb_uhd       +0.824 ns +0.138 ns
============== ========= =========

Speed grade
-----------

``signoff run signoff/rccb_fast.toml --only timing`` on this build failed
setup at the slow corner by 0.145 ns (3 of 11,768 endpoints, 0.293 ns in
all), from ``u_sram_lb0.rdata_q[31]`` to ``u_smoother.u_lowres.x_blue[14]``.
The path's first 0.98 ns after the capture register are two capacitance
buffers of drive 1 (``max_cap15098`` 0.32 ns, ``max_cap15099`` 0.68 ns),
the weak-driver pattern of run record ``drivers_1``. The grade had been
left without the driver sizing only to keep its released layout byte for
byte, which a new layout no longer needs. With the sizing after the tree
and in the routed ECO, as in the base and the compact derivative (commit
96e66e7, its files copied into this clone and ``make fast-final`` run
again: 473 drivers sized after the tree), the flow read +0.197 ns after the
ECO and the same sign-off timing run passed: setup +0.150 ns, hold +0.073
ns.
