Build, checks and sign-off
##########################

This document lists what each make target of the project builds and checks.
The README gives the results and the test command.

Test command
============

::

    make test

It runs, into ``build/`` (a link to a folder outside the checkout keeps the
checkout small, but a plain folder serves):

- ``make unit`` and ``make eco-unit``: ten unit benches in Verilator on each
  revision, among them the smoothing loop against its original form;
- ``make bench`` and ``make eco-bench``: ``signoff run`` on lock, design, bench,
  mutants and coverage for each revision, with the extra bench of probes;
- ``make place``: synthesis, floorplan, scan swap, macro placement, supply
  grid, global placement, the spare cells and scan stitching of the base; the flow stops on
  an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply;
- ``make equivalence``: the placed netlist proved equal to the RTL;
- ``make early``: ``signoff run --early`` on the placed DEF;
- ``make floorplan-check`` and ``make floorplan-check-test``: the placed design
  and the flow's settings held to the floorplan and scan targets, the spare
  cells counted by master and clock against twice the trial ECO's need, and
  the same check seen to fail on a bad DEF, settings and need;
- ``make gates-placed``: the scan chains traced and shifted, and the
  four-state reset run, on the placed netlist and on broken copies that must
  fail;
- ``make layout-targets-test`` and ``make views-scripts-test``: the layout
  target, pin table and SPEF scripts seen to fail on bad inputs;
- ``make fast-place fast-early fast-floorplan-check``: the speed grade's
  synthesis at 7.407 ns and its flow through global placement, ``signoff run
  --early`` on its placed DEF, and its floorplan check against the base's
  pins;
- ``make compact-place compact-early compact-floorplan-check``: the compact
  derivative's flow through global placement on the base's netlist,
  ``signoff run --early`` on its placed DEF, and its floorplan check with its
  own target set and the base's pin order;
- ``make size-drivers-test``: the driver sizing on the base's placed layout,
  and its refusal to run without Liberty, a slow corner, buffer cells,
  clocks or wire values;
- ``make uhd-unit`` and ``make uhd-bench`` (beside the two revisions'): the
  unit benches and ``signoff run`` on lock, design, bench, mutants and
  coverage for the UHD derivative's patched copy;
- ``make uhd-place uhd-early uhd-floorplan-check uhd-equivalence``: the UHD
  derivative's synthesis and flow through global placement, ``signoff run
  --early`` on its placed DEF, its floorplan check with its own target set
  and the base's pin order, and its placed netlist proved equal to its RTL.

``.ci/run`` checks and installs what these use and calls ``make test``.

``make signoff`` builds the base from the same committed files to GDS, the
ECO on its routed layout (``eco-src``, ``eco-changes-test``, ``eco-patch``,
``eco-equivalence``, ``eco-gates``), the speed grade and the compact
derivative and the UHD derivative (below), runs the scan shift and the
four-state reset run on every final netlist, the base's floorplan check and
clock tree report, the five sign-off runs in two waves (the base, the ECO
and the speed grade, then the compact and the UHD derivatives), and
``scripts/layout_targets.py`` for the targets
that the command does not judge (utilization, outline ratio, clock skew and
insertion delay at every corner). Most of its time is the DRC deck.
``make signoff SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``.
``make release`` and ``make release-eco`` run the release bars on the base
and the ECO, ``make picture-spares`` draws the spare cells' places.

``make views`` writes the hand-off views of every form into
``build/views/`` (GDS, abstract LEF, Liberty for the func and shift modes at
three corners, each from a session of its own, netlist, SPEF per corner, SDC
per mode, pin order); ``make views-base``, ``views-eco``, ``views-fast``,
``views-compact`` and ``views-uhd`` write one form's. ``make views-test`` shows their checks
failing on bad views. The shift models take their constraints from
``constraints/models/``, apart from the SDC files of ``constraints/``,
which are inputs of synthesis and of the floorplan.


Speed grade
===========

``make fast-TARGET`` runs any target of the flow for the speed grade
``rccb_fast`` in ``build/fast/`` with its own layout configuration
(``flow/config_fast.mk``), constraints (``constraints/rccb_fast_*.sdc``),
clock tree script followed by the driver sizing
(``flow/cts_repair_fast.tcl``, ``flow/cts_repair_sized.tcl``,
``flow/size_drivers.tcl``), the driver sizing again in the routed timing ECO,
and sign-off configuration (``signoff/rccb_fast.toml``): for example ``make fast-place``,
``make fast-final``, ``make fast-early`` or ``make fast-floorplan-check``.
The grade's floorplan check reports its starting utilization without a
bound and compares every pin with the base's placed layout.
``make fast-clock-tree-report`` writes ``build/fast/flow/clock_tree.txt``
(insertion and skew per clock, leaf loads and free places, each SRAM's lead
over its capture and launch registers), and ``make fast-equivalence-final``
proves the grade's final netlist equal to the RTL.

``make signoff`` builds all three layouts, the ECO's and the grade's side by
side after the base's, runs each one's own checks (scan shift and the
four-state reset run on every final netlist, the ECO's change list and
equivalence, the grade's floorplan check, clock tree report and final
equivalence), then the three sign-off runs side by side with a log each in
``build/signoff/`` (``full.log``, ``eco.log``, ``fast.log``), and the layout
targets of each (``layout_targets*.txt``; for the grade with its SRAM leads
and leaf loads). ``make release-fast`` runs the release bars on the grade.


Compact derivative
==================

``make compact-TARGET`` runs any target of the flow for the compact
derivative ``rccb_compact`` in ``build/compact/`` on the base's netlist and
constraints, with its own layout configuration (``flow/config_compact.mk``:
outline, channel heights, south pin pitch), macro placement with the
middle channels' density limit (``flow/macro_place_compact.tcl``), the
limit's removal after global placement (``flow/place_compact.tcl``), the
speed grade's clock tree script followed by the driver sizing
(``flow/cts_repair_sized.tcl``, ``flow/size_drivers.tcl``), the driver
sizing again in the routed timing ECO, and its sign-off configuration
(``signoff/rccb_compact.toml``). ``make compact-floorplan-check`` holds the
placed layout to the compact's target set and the base's pin order;
``make compact-clock-tree-report`` and ``make compact-equivalence-final`` are
as for the grade. ``scripts/channel_report.py DEF [CONGESTION_REPORT]``
gives the nets across each channel's mouth against its tracks, the global
router's overflow per channel and the routed length of the SRAM buses.

In ``make signoff`` the compact derivative's layout is built beside the
ECO's and the grade's, and its sign-off run starts in the second wave,
beside the UHD derivative's (``compact.log``). ``make release-compact``
runs the release bars on it.


UHD derivative
==============

``make uhd-src`` copies ``rtl/``, ``tb/``, ``tests/unit/`` and
``tests/cases/`` into ``build/uhd/src`` and applies ``uhd/rtl.patch`` and
then ``uhd/gating.patch`` and ``uhd/tb.patch`` without fuzz; the model check generator then writes
the copy's check file. ``make uhd-TARGET`` runs any target of the
flow for the UHD derivative ``rccb_uhd`` in ``build/uhd/`` on that copy,
with the 1024x64 SRAM, its own layout configuration
(``flow/config_uhd.mk``: outline and channel heights), the compact
derivative's channel, placement and tree scripts, and its sign-off
configuration (``signoff/rccb_uhd.toml``, design ``uhd/design.json``): for
example ``make uhd-synth``, ``make uhd-place`` or ``make uhd-final``.
``UHD_BUILD_DIR`` moves the whole build, copy included, for a trial beside
it. ``make uhd-floorplan-check`` holds the placed layout to the UHD target
set and the base's pin order; ``make uhd-clock-tree-report`` and ``make
uhd-equivalence-final`` are as for the grade. The placement report
(``place_timing.rpt``) gives each SRAM's read slack at zero skew. After
global placement ``flow/place_uhd.tcl`` moves each clock gate to the centre
of its registers, and after the tree's repair ``flow/cts_repair_uhd.tcl``
buffers any input port left driving logic. The clock tree report gives
each gate's registers, leaf loads, distance and enable slack, and whether
an SRAM's clock lies below its capture registers' gate.

``make uhd-lockstep`` runs release 1.4's RTL and the gated RTL side by side
under the derivative's bench, on every test of ``uhd/design.json``, in
``build/uhd/lockstep``: ``uhd/rccb_lockstep.sv`` is bound into the gated
engine, drives the reference (renamed by ``scripts/lockstep.py``) from the
same inputs and compares every output at each edge of both clocks and on
every change. ``make uhd-lockstep-test`` runs it on a copy whose window is
clocked on column valid alone and passes only if a test stops on a
mismatch. ``make uhd-gate-duty`` runs the workload with
``uhd/rccb_gate_duty.sv`` bound in and writes each gate's enable cycles in
active lines and in the blanking; ``make uhd-power-split`` splits the
sign-off's per-instance power by group, unit and bank with an estimate at
the product's line timing (``POWER_LAYOUT`` names another run's folder,
``POWER_BEFORE`` a figures file to compare with), and ``make
power-split-test`` shows the script failing on four bad inputs. The gates'
probes (``uhd/rccb_gate_probes.sv``) run as the second extra bench of
``signoff/rccb_uhd.toml``.

``make uhd-gating-equivalence`` checks the gated RTL against release 1.4's
RTL (``rtl/`` with ``uhd/rtl.patch`` alone) in
``build/uhd/gating_equivalence``, with each clock gate taken as the enable
of its registers and ``test_mode`` low. Each unit is synthesized alone and
checked against its release 1.4 form, and the whole engine is checked on
the flow's netlist. The settings transfer and the register file must
prove. The whole engine, the SRAM wrapper and the window differ from
release 1.4 in idle cycles at their own ports (the SRAM pins, the capture
registers and the window's output), and the check does not find the
relation that shows the recombination's outputs equal from a reset on.
These four are recorded in ``summary.txt`` without failing the target, and
the lockstep run (``make uhd-lockstep``) covers them.
``uhd/rccb_recombine_delayed_valid.sv`` gives the recombination release
1.4's ports, with ``out_valid`` made from ``out_enable`` as the line timer
makes it. ``make uhd-gating-equivalence-test`` checks a copy of the settings
transfer whose pixel shadows are clocked in reset alone, and passes only if
that copy ends not equivalent. ``tools/README.rst`` gives the jobs and
their results.

In ``make signoff`` its layout is built beside the others' and its sign-off
run goes in the second wave (``uhd.log``, ``layout_targets_uhd.txt``),
followed by its power split (``build/uhd/power_split/uhd.rst``). ``make
release-uhd`` runs the release bars on it.


The ECO
=======

The edge stop is specified in the specification, section Edge stop. Its
RTL change is ``eco/rtl.patch`` and its bench change ``eco/tb.patch``; the base
files stay as they are, so ``make`` still rebuilds the base. ``make eco-src``
applies both, with no fuzz and no reject, to a copy in ``build/eco/src/``,
which ``eco/design.json`` names.

The layout change is metal-only (specification, section Spare cells and
the metal-only edge stop). The patched RTL is mapped onto the spare masters
alone (``make eco-spare-synth``, in ``spare_synth/``);
``scripts/eco_changes.py`` finds the new registers and the changed cones
(49 registers, the 11 weight bits and 7 read data bits), checks them
against ``eco/expected_changes.txt`` and writes the patch, reusing a base
net only where its structure matches or an SMT proof says it is equal;
``scripts/spare_eco.py assign`` gives each of its cells and registers a free
spare of its master and clock near its fan-in and fan-out
(``assign.json``, ``assign.tcl``, ``assign.log`` with the distances);
``flow/eco_metal.tcl`` rewires the spares on the base's ``6_final.odb``,
names each register's output net after the RTL register, ties dead base
cells, hands new loads on full nets to spare buffers, checks that no
instance was added, removed, moved or resized, and routes the changed nets
alone; ``flow/report_change.tcl`` reports the changed paths
(``flow/change_timing.rpt``). ``signoff/rccb_eco.toml`` carries a
``[frozen]`` table on the base's final DEF (ports, pin shapes, pin order,
outline, placement, base layers, clock tree, nothing excepted) and a goal
of at most 2 % moved instances.

The spares themselves are the base's (``flow/spares.tcl``, after global
placement, from ``flow/spare_plan.txt``). ``make spare-need`` writes the
need of the current patch on the current routed base, of which
``eco/spare_need.txt`` is a copy taken on the base of release 1.2, and
``make spare-plan`` makes ``flow/spare_plan.txt`` from that copy; both
files are generated and committed with their generator.

.. list-table::
   :header-rows: 1

   * - Target
     - Result under ``build/eco/``
   * - ``make eco-src``
     - the patched copy of ``rtl/``, ``tb/``, ``tests/unit/`` and ``tests/cases/`` in ``src/``
   * - ``make eco-synth``
     - the patched RTL's netlist in ``synth/``, the reference of sign-off's equiv check and the equivalence run's hints
   * - ``make eco-spare-synth``
     - the patched RTL on the spare masters alone, in ``spare_synth/``
   * - ``make eco-changes``
     - ``changes.txt``, checked against ``eco/expected_changes.txt``, ``patch.tcl`` and ``patch.json``, and the spare of each item (``assign.json``, ``assign.tcl``)
   * - ``make eco-patch``
     - the metal-only change on the base's ``6_final.odb`` (``flow/eco_metal.log``, ``eco_metal_used.txt``, ``change_timing.rpt``), and ``flow/final.def``, ``final.v``, ``final.gds``
   * - ``make eco-equivalence``
     - the final netlist proved equal to the patched RTL
   * - ``make eco-gates``
     - scan shift and four-state reset run on the final netlist, in ``gates/``
   * - ``make eco-changes-test``
     - the change list seen to fail on a wrong expected set
   * - ``make eco-same-output``
     - with the stop disabled, the copy's pixel and register outputs against the base's, bit for bit (not in ``make test``). On the build of run ``full_6`` they were the same in the nine runs workload, frames, sofrace, hreset, pixreset, knee, widths, markers and lateack (7 minutes); run ``regs`` reads EDGE back and cannot match


When the base's ``tb/`` moves under the bench patch, ``eco/refresh_tb_patch.sh``
merges the patch in again and writes it anew.

