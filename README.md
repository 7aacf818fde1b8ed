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

The picture is the routed layout of run `full_4` (commit `3bfc1af`),
drawn by `make picture-final` without the supply nets;
[doc/images/placed.png](doc/images/placed.png) is its global placement
(`make picture`).

## Status

- **RTL freeze** is declared at commit `9add1c1` (the last change to `rtl/`).
  From here on an RTL change needs a reason from a report, a review or a
  failing test, written in its commit.
- **Outline** at freeze: 54 % starting utilization (cells, taps and macros
  over the core) of the frozen netlist at 1.6:1 gives a core of
  2,451.36 x 1,530.90 um and a die of **2,511.84 x 1,591.38 um, 3.997 mm2**
  (`flow/config.mk`); the floorplan reports 54.0 %.
- **Sign-off**: `make signoff` on commit `3bfc1af` (run `full_4`) gave
  **SIGNOFF PASS** (28 checks passed; lock read N/A only because that run stood outside the checkout's folder, and passes in `make test`). Its excerpt is in [runs/full_4.rst](runs/full_4.rst).

## Documents

- [Specification](doc/spec.rst): function, number formats, line schedule,
  SRAM use, crossings, resets, timing budgets and floorplan.
- [Interface](doc/interface.rst): ports, registers and the outcome where
  requests meet.
- [Integration](doc/integration.rst): hand-off views, pins, supplies, clocks, port budgets, programming and test for the chip.
- [Design review](doc/design_review.rst): the failing cases found in review,
  their fixes and the tests that cover them.
- [Runs](runs/): the table of runs (`runs/runs.csv`), a record of each run
  that decided something, and `runs/signoff.csv`, the sign-off figures that
  the command's record check compares.
- [Tools](tools/README.rst): the synthesis, layout, simulation and
  equivalence tools, their versions and which step each runs.

## Targets and results

Figures of the full pass come from the sign-off run `full_4` on commit
`3bfc1af` (`make signoff`, report in `build/signoff/full`); the
placement figures from run `place_4`, the global placement of the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| weight precision `F`, nearest 32,000 cells | 6 to 10 | 10 (32,094 cells after synthesis) | `place_2` |
| standard cells | at most 64,000 | 31,291 (32,084 after synthesis) | `full_4` |
| SRAM area | at least 1,500,000 um2 | 1,501,024 um2 (ten) | `full_4` |
| output pixels per cycle | 2.0 | 2.0 | `full_4` bench `test=workload` |
| latency beyond five line periods | at most 64 cycles, spread 0 | 24, spread 0 | `full_4` bench `test=workload` |
| testbench on RTL and netlists | all runs pass | 15 of 15; gatesim 22 of 22 | `full_4` |
| mutants caught | 26 of 30, 14 of 20 in control | 93.3 % all, 90.0 % control | `full_4` |
| line and branch coverage | at least 90 % | 100 % lines, 99.6 % branches | `full_4` |
| setup, function mode, slow corner | met | +0.674 ns | `full_4` |
| hold, every mode and corner | met | +0.067 ns worst (fast corner) | `full_4` |
| smooth_loop slack at placement | at least 1.0 ns | +2.25 ns | `place_4` |
| placed setup, slow corner | at least -0.43 ns | +0.415 ns (TNS 0) | `place_4` |
| clock skew, pix_clk, slow / typical / fast | reported | 0.298 / 0.166 / 0.099 ns | `full_4` |
| clock insertion delay, pix_clk, slow / typical / fast (mean) | reported | 2.550 / 1.591 / 1.065 ns | `full_4` |
| clock skew, hclk, slow / typical / fast | reported | 0.015 / 0.015 / 0.016 ns | `full_4` |
| starting utilization | 54 % | 54.0 % | `full_4` floorplan |
| final utilization | reported | 59.1 % | `full_4` |
| outline ratio (die) | 1.6:1 | 1.578:1 (core 1.601:1) | `full_4` |
| power, workload | reported | 66.1 mW | `full_4` |
| static IR drop, fed at the TopMetal1 pins | at most 3 % | 0.04 % (0.50 mV) | `full_4` |
| router violations, DRC, LVS | none | 0, 0 markers, LVS clean (10 of 10) | `full_4` |
| scan chains, shift of the final netlist | every flop, intact | 5,549 flops on 8 pix_clk and 1 hclk chains, SCAN PASS | `full_4` |
| control outputs after reset, four states | known | RESET X PASS | `full_4` |
| placed netlist against RTL | equivalent | equivalent | `make equivalence` |

## Test command

    make test

It runs, into `build/` (a link to a folder outside the checkout keeps the
checkout small, but a plain folder serves):

- `make unit`: ten unit benches in Verilator, among them the smoothing loop
  against its original form (negative exact halves, `w = 0`, `w = 2^F`,
  extremes);
- `make bench`: `signoff run` on lock, design, bench, mutants and coverage,
  with the extra bench of probes for mutants and coverage;
- `make eco-unit` and `make eco-bench`: the same unit benches and sign-off
  checks on the revision `rccb_eco` (see below);
- `make place`: synthesis, floorplan, scan swap, macro placement, supply
  grid, global placement and scan stitching, with a timing report in
  `build/flow/place_timing.rpt`; the flow stops on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected
  supply;
- `make equivalence`: the placed netlist proved equal to the RTL;
- `make early`: `signoff run --early` on the placed DEF;
- `make floorplan-check`: the placed design and the flow's settings held to
  the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers), and `make floorplan-check-test`,
  which shows that check failing on a bad DEF and settings
  (`tests/cases/floorplan_bad.*`);
- `make gates-placed`: on the placed netlist, the scan chains traced and a
  stream shifted through all nine (`make scan-shift`), and a four-state run
  from an unknown start in which the control outputs must be known from
  reset on (`make reset-x`); each is also run on a broken copy (a bypassed
  scan flop, an undriven `out_valid`) and must fail there;
- `make layout-targets-test`: the layout target script seen to fail on a bad
  outline and report.

`.ci/run` checks and installs what these use and calls `make test`. A run
from an empty `build/` in a fresh clone took 9.5 minutes on 15 cores (commit
`72a6163`).

`make signoff` builds from the same committed files through detailed
placement, the clock tree, routing, the hold ECO and the GDS, runs the scan
shift and the four-state reset run on the final netlist, the whole
`signoff run signoff/rccb.toml` (both modes, slow, typical and fast
corners), and `scripts/layout_targets.py` for the targets that the command
does not judge (starting and final utilization, outline ratio, clock skew
and insertion delay at every corner). It took about an hour, most of it the
DRC deck. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make views` writes the hand-off views of both revisions into `build/views/` (`make views-base`, `make views-eco`; `make views-test` shows their checks failing on bad views).

## Functional ECO

The edge stop (`eco/rtl.patch`) is added to the routed base by these
targets, each redone only when its inputs change. They need the base built
through `make final`.

| Target | Result under `build/eco/` |
|---|---|
| `make eco-synth` | the patched RTL in `src/rtl` and its netlist in `synth/` |
| `make eco-changes` | `changes.txt`, checked against `eco/expected_changes.txt`, and `patch.tcl` |
| `make eco-patch` | the patch on `6_final.odb`, its repair, and `flow/final.def`, `final.v`, `final.gds` |
| `make eco-equivalence` | the final netlist proved equal to the patched RTL |
| `make eco-gates` | scan shift and four-state reset run on the final netlist, in `gates/` |
| `make eco-changes-test` | the change list seen to fail on a wrong expected set |

Run `eco_1` ([runs/eco_1.rst](runs/eco_1.rst)) took about three minutes
for all of them on six threads and passed a sign-off trial of 15 checks,
DRC and LVS not run.

### Bench of rccb_eco

The bench's change for the edge stop (specification, section Edge stop) is
`eco/tb.patch`: reference model with EDGE and the restart rule, the second
implementation's edge cases, run `edge` in `tb/rccb_tb_edge_tests.svh`, and
EDGE in the register, settings crossing and smoother unit benches. `make
eco-src` applies `eco/rtl.patch` and it, with no fuzz and no reject, to a
copy of `rtl/`, `tb/`, `tests/unit/` and `tests/cases/` in `build/eco/src/`,
and redoes it only when an input's content changes.
`eco/design.json` names that copy, and `signoff/rccb_eco.toml` is
`signoff/rccb.toml` on it. When the base `tb/` or `tests/` moves under the
patch, `eco/refresh_tb_patch.sh` merges it in again (three-way, from this
repository's history) and writes the patch anew.

- `make eco-unit`: every unit bench on the copy, 10 of 10 passing (3 to 4
  minutes one at a time).
- `make eco-bench`: `signoff run signoff/rccb_eco.toml --only
  lock,design,bench,mutants,coverage`, with the base's extra bench of probes
  on the copy: 12 of 12 runs pass, 30 of 30 mutants and 20 of 20 control
  mutants caught (96.7 % and 95 % by the design's bench alone), 100 % of
  lines and branches (8.5 minutes with `ECO_SIGNOFF_FLAGS="-j 4"` on a
  shared machine; run `edge` simulates in 0.3 s).
- `make eco-same-output`, not in `make test`: the copy with the stop
  disabled gives the base's pixel and register outputs bit for bit on the
  runs named in `ECO_SAME_RUNS` (workload, frames and sofrace by default;
  hreset, pixreset, knee, widths, markers and lateack agree as well, and
  regs, which reads EDGE back, cannot). About 5 minutes for two bench
  builds.

## Tools the project needs

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs
  the design off. `signoff/rccb.toml` configures it and includes the locked
  limits in `signoff/rccb.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in
  `$FLOW_HOME` and the IHP SG13G2 kit.
- Verilator (unit benches), Python 3 (floorplan check, scan trace, layout
  targets, model check file, ECO change list), Z3 (proofs of the nets that
  the ECO reuses), OpenROAD (layout pictures).

## Closed

- Specification, interface and design review table; every review case
  names its test.
- RTL of every unit at full size with `F = 10`; all ten SRAMs behind one
  wrapper. RTL frozen.
- Reference model (integer, smoothing recursion in its original form) and a
  second implementation in `tests/cases/make_model_check.py` that generates
  `tests/cases/model_check.hex`, which the testbench's `model` run compares.
- Testbench: twelve runs (the most that sign-off takes), all passing, each
  with a watchdog; an extra bench of white-box probes (the smoother's clock
  gating, the CR0 to CR2 writes); unit benches.
- Constraints for modes `func` and `shift`, flow through global placement,
  equivalence, early sign-off, floorplan check, scan and four-state runs on
  the placed netlist in `make test`.
- The full pass: clock tree, repair at both corners, routing, hold ECO on
  the routed database, GDS, and `make signoff` with every check.

## Open

- Nothing fails in the sign-off run `full_4`; `signoff/pending` is
  therefore absent. The outline above still has to enter the locked limits,
  which this repository cannot change.
- The release bars (`signoff run --release`) were not run.
- The functional ECO of the edge stop (run `eco_1`) has not had DRC, LVS,
  the bench on its netlist or a whole sign-off run. Nine of its 14 new hclk
  registers hang two inverters above the hclk leaves, which had five free
  places.
- The bench of `rccb_eco` passes `make eco-bench` on the patched RTL; the
  bench on its netlists (gatesim) has not run. `make test` with the two
  ECO targets was not timed from a fresh clone: they took about 4 and 8.5
  minutes here on four threads.
- Mutants: `make bench` on commit `9ebf06f` leaves no survivor, with
  100 % of all mutants (30 of 30, one more proved equivalent) and 100 % of
  control mutants (20 of 20) caught and 100 % of lines and branches covered.
  The three that `make bench` on commit `91b8f11` left are answered as
  follows:
  - `rccb_window.sv:58`, bit 10 of the line count stuck at 0: caught by the
    bench run `tall`, one 64 x 1,030 frame at the minimum blanking, checked
    against the reference model (0.6 s of processor time).
  - `rccb_clock_gate.sv:8`, the smoother's clock enable stuck at 1, and
    `rccb_smoother.sv:54`, line 1 counted as a smoothing line: neither
    changes an output in any run, only which cycles the smoother clocks and
    which lines write CR0, CR1 and CR2. The probes of the extra bench
    (`tb/rccb_probes.sv`, in `signoff/rccb.toml`) catch both: no smoother
    clock edge within an even line, and CR0 to CR2 written only on lines 3
    to H+1. The design's bench may not reach inside the design, so the
    probes are bound to the clock gate cell and the SRAM macros, and the
    extra bench does not count at a release (`signoff run --release`). By
    the design's own bench alone, which is what binds there, 96.7 % of all
    mutants and 95.0 % of control mutants are caught, and these two survive:
    no run shows an output difference, and the sign-off tool's proof that
    none exists did not finish.
- Cell counts by unit lie over the plan's budgets in the back end (matrix
  4,899, recombination 6,437); the total stays near the estimate.
- The flow's own routed timing report reads extracted wires through SPEF
  (see [tools/README.rst](tools/README.rst)); sign-off extracts for itself.
