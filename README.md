# RCCB color reconstruction engine

`rccb` turns the raw mosaic of an RCCB image sensor (red, two clear, blue in
each 2x2 quad) into full-resolution RGB for the tone mapping block of a
front-camera image processor. It takes two 14-bit pixels per cycle of
`pix_clk` and delivers two RGB pixels of 12 bits per color per cycle, five
line periods plus 24 cycles later. Settings arrive over a 32-bit AHB-Lite
register port on `hclk`. The block is one flat level in IHP SG13G2 at
115 MHz (8.695 ns at the slow corner), with about 32,000 standard cells and
ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for 1,920-pixel lines.

![Routed layout: five SRAMs in each column at the west and east ends, the logic in the central area, pins in channels W2 and E2 and at the south edge](doc/images/routed.png)

The picture is the routed base layout, drawn by `make picture-final`
without the supply nets from run `full_4`, whose final DEF run
`full_6` rebuilt byte for byte; [doc/images/placed.png](doc/images/placed.png)
is its global placement (`make picture`).

## Release 1.0

Release 1.0 stands on commit `5959eda`. One `make signoff` from a clean
checkout of that commit, beside the locked limits and with an empty build
folder (run `full_6`), built both revisions and gave **SIGNOFF PASS** for
each, with lock, goals and record judged:

| Revision | Content | Sign-off |
|---|---|---|
| `rccb` | the base, frozen at RTL freeze (commit `9add1c1`) | SIGNOFF PASS, `signoff/rccb.toml` |
| `rccb_eco` | the base with the edge stop, a functional ECO on the base's routed layout | SIGNOFF PASS, `signoff/rccb_eco.toml` |

`signoff run --release` passed on both configurations of the same build
(runs `release_2` and `release_eco_1`). Run records:
[runs/full_6.rst](runs/full_6.rst), the ECO's decisions in
[runs/eco_1.rst](runs/eco_1.rst), and the table of runs in
[runs/runs.csv](runs/runs.csv).

The outline was fixed at RTL freeze: 54 % starting utilization (cells,
taps and macros over the core) at 1.6:1 gives a core of
2,451.36 x 1,530.90 um and a die of 2,511.84 x 1,591.38 um, 3.997 mm2
(`flow/config.mk`). It stands in the locked limits as goals on die area and
aspect ratio.

## Documents

- [Specification](doc/spec.rst): function, number formats, line schedule,
  SRAM use, crossings, resets, timing budgets and floorplan, and the edge
  stop of `rccb_eco`.
- [Interface](doc/interface.rst): ports, registers of both revisions and the
  outcome where requests meet.
- [Integration](doc/integration.rst): hand-off views, pins, supplies, clocks,
  port budgets, programming and test for the chip.
- [Design review](doc/design_review.rst): the failing cases found by working
  through the plan and the edge stop, their fixes and the tests that cover
  them.
- [Runs](runs/): the table of runs (`runs/runs.csv`), a record of each run
  that decided something, and `runs/signoff.csv`, the sign-off figures of
  both revisions that the command's record check compares.
- [Tools](tools/README.rst): the synthesis, layout, simulation and
  equivalence tools, their versions and which step each runs.

## Targets and results

Every figure comes from run `full_6` on commit `5959eda` (reports in
`build/signoff/full` and `build/signoff/eco`) unless its row names another
run. Figures marked (est.) rest on an estimate that the run notes: power
comes from a simulation without cell delays; timing at the slow and fast
corners uses the nominal extraction times 1.12 and 0.88, and at the fast
corner the SRAM's view characterized at -55 C for -40 C; the IR drop takes
every TopMetal1 pin as an ideal feed.

| Target | Limit | `rccb` | `rccb_eco` |
|---|---|---|---|
| standard cells (final netlist; after synthesis) | at most 64,000, twice the estimate | 31,291; 32,084 | 31,545; 32,277 |
| SRAM area | at least 1,500,000 um2 | 1,501,024 um2 (ten) | the same |
| output pixels per cycle | 2.0 | 2.0 | 2.0 |
| latency beyond five line periods | at most 64 cycles, spread 0 | 24, spread 0 | 24, spread 0 |
| testbench runs on RTL; on netlists (gatesim) | all pass | 15 of 15; 22 of 22 | 16 of 16; 24 of 24 |
| mutants caught, all and control (with the extra bench of probes) | 85 %, 70 % | 100 %, 100 % | 100 %, 100 % |
| the same, design's bench alone (as at a release) | 85 %, 70 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % |
| line and branch coverage | at least 90 % | 100 %, 100 % | 100 %, 100 % |
| setup, function mode, slow / typical / fast (est.) | met | +0.674 / +2.789 / +3.549 ns | +0.675 / +2.782 / +3.548 ns |
| setup, shift mode, slow (est.) | met | +6.655 ns | +6.523 ns |
| hold, worst of every mode and corner (est.) | met | +0.067 ns (fast) | +0.068 ns (fast) |
| `smooth_loop` setup, slow / typical / fast (est.) | positive | +2.156 / +4.605 / +5.983 ns | +2.156 / +4.605 / +5.983 ns |
| `smooth_loop` slack at placement, slow | at least 1.0 ns | +2.25 ns (run `place_4`) | layout of the base |
| clock skew, pix_clk, slow / typical / fast (est.) | reported | 0.298 / 0.166 / 0.099 ns | 0.298 / 0.163 / 0.097 ns |
| clock skew, hclk, slow / typical / fast (est.) | reported | 0.015 / 0.015 / 0.016 ns | 0.164 / 0.107 / 0.075 ns |
| clock insertion, pix_clk, slow (mean) | reported | 2.550 ns | 2.552 ns |
| clock slew at register pins, typical | at most 150 ps | 68 ps | 107 ps |
| starting utilization | 54 % | 54.0 % | the base's floorplan |
| final utilization | reported | 59.1 % | 59.2 % |
| die area, aspect ratio (locked goals) | 3,997,000 to 3,997,600 um2, 1.55 to 1.65 | 3,997,292 um2, 1.578 | the same |
| instances moved by the ECO | at most 2 % | | 0 of 45,094 (345 added, 41 removed, 0 resized) |
| power, workload (est.) | reported | 66.1 mW | 66.3 mW |
| static IR drop, fed at the TopMetal1 pins (est.) | at most 3 % | 0.04 % (0.50 mV) | 0.04 % (0.50 mV) |
| router violations, antenna, DRC, LVS | none | 0, 0, 0 markers, clean (10 of 10) | 0, 0, 0 markers, clean (10 of 10) |
| final netlist against synthesis and RTL (sign-off equiv, rtl) | equivalent | pass (rtl: 350 of 19,597 points by random runs) | pass (rtl: 355 of 19,699 points by random runs) |
| final netlist against the RTL (`make equivalence`, `make eco-equivalence`) | equivalent | placed netlist EQUIVALENT | final netlist EQUIVALENT |
| scan shift of the final netlist | every flop, intact | 5,549 flops, 9 chains, SCAN PASS | 5,583 flops, 9 chains, SCAN PASS |
| control outputs after reset, four states | known | known | known |

## Test command

    make test

It runs, into `build/` (a link to a folder outside the checkout keeps the
checkout small, but a plain folder serves):

- `make unit` and `make eco-unit`: ten unit benches in Verilator on each
  revision, among them the smoothing loop against its original form;
- `make bench` and `make eco-bench`: `signoff run` on lock, design, bench,
  mutants and coverage for each revision, with the extra bench of probes;
- `make place`: synthesis, floorplan, scan swap, macro placement, supply
  grid, global placement and scan stitching of the base; the flow stops on
  an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply;
- `make equivalence`: the placed netlist proved equal to the RTL;
- `make early`: `signoff run --early` on the placed DEF;
- `make floorplan-check` and `make floorplan-check-test`: the placed design
  and the flow's settings held to the floorplan and scan targets, and the
  same check seen to fail on a bad DEF and settings;
- `make gates-placed`: the scan chains traced and shifted, and the
  four-state reset run, on the placed netlist and on broken copies that must
  fail;
- `make layout-targets-test` and `make views-scripts-test`: the layout
  target, pin table and SPEF scripts seen to fail on bad inputs.

`.ci/run` checks and installs what these use and calls `make test`. A run
from an empty `build/` in a fresh clone with an empty `HOME` took 10.6
minutes on 15 cores, on commit `5959eda` and again on `f826d7e`.

`make signoff` builds the base from the same committed files to GDS, the
ECO on its routed layout (`eco-src`, `eco-changes-test`, `eco-patch`,
`eco-equivalence`, `eco-gates`), runs the scan shift and the four-state
reset run on both final netlists, both sign-off runs side by side, and
`scripts/layout_targets.py` for the targets that the command does not judge
(utilization, outline ratio, clock skew and insertion delay at every
corner). It took about an hour and a half in run `full_6`, most of it the
DRC deck. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make views` writes the hand-off views of both revisions into
`build/views/` (GDS, abstract LEF, Liberty at three corners each from a
session of its own, netlist, SPEF per corner, SDC per mode, pin order);
`make views-test` shows their checks failing on bad views.

## The ECO

The edge stop is specified in the specification, section Edge stop. Its
RTL change is `eco/rtl.patch` and its bench change `eco/tb.patch`; the base
files stay as they are, so `make` still rebuilds the base. `make eco-src`
applies both, with no fuzz and no reject, to a copy in `build/eco/src/`,
which `eco/design.json` names.

The layout change is a script on the base's routed database. The patched
RTL is synthesized; `scripts/eco_changes.py` finds the new registers and
the changed cones (34 registers, the 11 weight bits and 7 read data bits)
and checks them against `eco/expected_changes.txt`; `flow/eco_patch.tcl`
copies those cones into the database, reusing a base net only where its
structure matches or an SMT proof says it is equal, sweeps dead gates,
clocks each new register from an existing net of its clock, inserts it into
a scan chain of that clock, legalizes the new cells with every base cell
locked and routes the changed nets; `flow/eco_repair.tcl` repairs the
changed paths. Moved instances are counted by name and place against the
base database. `signoff/rccb_eco.toml` carries a `[frozen]` table on the
base's final DEF (ports, pin shapes, pin order, outline, clock tree, with
the new registers excepted) and a goal of at most 2 % moved instances.

| Target | Result under `build/eco/` |
|---|---|
| `make eco-src` | the patched copy of `rtl/`, `tb/`, `tests/unit/` and `tests/cases/` in `src/` |
| `make eco-synth` | the patched RTL's netlist in `synth/` |
| `make eco-changes` | `changes.txt`, checked against `eco/expected_changes.txt`, and `patch.tcl` |
| `make eco-patch` | the patch on the base's `6_final.odb`, its repair, and `flow/final.def`, `final.v`, `final.gds` |
| `make eco-equivalence` | the final netlist proved equal to the patched RTL |
| `make eco-gates` | scan shift and four-state reset run on the final netlist, in `gates/` |
| `make eco-changes-test` | the change list seen to fail on a wrong expected set |
| `make eco-same-output` | with the stop disabled, the copy's pixel and register outputs against the base's, bit for bit (not in `make test`). On the build of run `full_6` they were the same in the nine runs workload, frames, sofrace, hreset, pixreset, knee, widths, markers and lateack (7 minutes); run `regs` reads EDGE back and cannot match |

When the base's `tb/` moves under the bench patch, `eco/refresh_tb_patch.sh`
merges the patch in again and writes it anew.

## Tools the project needs

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs
  the design off. `signoff/rccb.toml` and `signoff/rccb_eco.toml` configure
  it and include the locked limits in `signoff/rccb.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in
  `$FLOW_HOME` and the IHP SG13G2 kit.
- Verilator (unit benches), Python 3 (floorplan check, scan trace, layout
  targets, model check file, ECO change list, pin table), Z3 (proofs of the
  nets that the ECO reuses), GNU patch, OpenROAD (layout pictures).

## Closed

- Specification, interface and design review table for both revisions.
- RTL of every unit at full size with `F = 10`, frozen; the edge stop as a
  patch.
- Reference model and a second implementation, both with the edge stop in
  the ECO copy; testbench of eleven runs for the base and twelve for
  `rccb_eco`, an extra bench of probes, unit benches.
- Base and ECO signed off from one clean-checkout `make signoff` (run
  `full_6`), and the release bars run on both.
- The three mutants that survived earlier are caught: line count bit 10 by
  a 64 x 1,030 frame at the end of run `widths`, the smoother's clock enable
  and the line 1 case by the probes (see Open for the release).
- The ECO: changed cones copied into the routed base, proved equal to the
  patched RTL, every new register a scan flop in a chain of its clock, no
  base instance moved, and the base's ports, pins, pin order, outline and
  clock tree kept (frozen check).
- Hand-off views of both revisions and the integration notes.

## Open

- Nine of the 14 new hclk registers of the ECO hang on two hclk tree nets
  one level above the leaves (same polarity, no new buffer), because the
  hclk leaves had only five free places under the cells' fanout limit of 8.
  The requirement of a leaf net is therefore met for 25 of the 34 new
  registers only. Their timing and the clock checks pass, but the hclk skew
  rose from 0.015 to 0.164 ns at the slow corner and the typical clock slew
  from 68 to 107 ps (limit 150).
- The smoother's clock enable stuck at 1 and line 1 counted as a smoothing
  line change no output in any run. Only the probes of the extra bench
  (`tb/rccb_probes.sv`) catch them, and an extra bench does not count at a
  release, where both survive (96.7 % and 95.0 % caught). That they change
  no output is not proved.
- Sign-off's rtl check rests on 20,000 random cycles for 350 of 19,597
  compare points in the base and 355 of 19,699 in the ECO (the clear
  interpolator's divider output); the equivalence tool proves the base's
  placed netlist and the ECO's final netlist equal to their RTL.
- Estimates, as the run notes say: power (no cell delays in the activity
  run), slow and fast RC (nominal extraction times 1.12 and 0.88), the
  SRAM's fast view (-55 C), static IR drop with ideal feeds at the TopMetal1
  pins. DRC density rules were not run (no metal fill in the block), and a
  release run leaves out the kit's extra DRC rules, which the normal run
  includes.
- Cell counts by unit lie over the plan's budgets in the back end (matrix
  4,899, recombination 6,437); the total stays near the estimate.
- The hand-off timing models cover function mode, carry no derate and leave
  out exceptions between the two clocks (see the integration notes).
