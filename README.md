# RCCB color reconstruction engine

`rccb` turns the raw mosaic of an RCCB image sensor (red, two clear, blue in
each 2x2 quad) into full-resolution RGB for the tone mapping block of a
front-camera image processor. It takes two 14-bit pixels per cycle of
`pix_clk` and delivers two RGB pixels of 12 bits per color per cycle, five
line periods plus 24 cycles later. Settings arrive over a 32-bit AHB-Lite
register port on `hclk`. The block is one flat level in IHP SG13G2 at
115 MHz (8.695 ns at the slow corner), with about 32,000 standard cells and
ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for 1,920-pixel lines.

![Placed layout: five SRAMs in each column at the west and east ends, the logic in the central area, the smoothing loop's region left of centre, pins in channels W2 and E2 and at the south edge](doc/images/placed.png)

The picture is the global placement of run `place_2` (commit `af4ee72`),
drawn by `make picture` without the supply nets.

## Documents

- [Specification](doc/spec.rst): function, number formats, line schedule,
  SRAM use, crossings, resets, timing budgets and floorplan.
- [Interface](doc/interface.rst): ports, registers and the outcome where
  requests meet.
- [Design review](doc/design_review.rst): the failing cases found in review,
  their fixes and the tests that cover them.
- [Runs](runs/): the table of runs and a record of each run that decided
  something.
- [Tools](tools/README.rst): the synthesis, layout, simulation and
  equivalence tools, their versions and which step each runs.

## Targets and results

Figures come from commit `af4ee72`: the placement from run `place_2`
([record](runs/place_2.rst)) and the testbench and mutants from the sign-off
run `make bench` (`signoff run signoff/rccb.toml --only
lock,design,bench,mutants`, report in `build/signoff/bench`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| weight precision `F`, nearest 32,000 cells | 6 to 10 | 10 | `place_2` |
| standard cells (flat netlist) | at most 64,000 | 32,094 | `place_2` synthesis |
| SRAM area | at least 1,500,000 um2 | 1,501,024 um2 (ten) | `place_2` synthesis |
| output pixels per cycle | 2.0 | 2.0000 | bench run `test=workload` |
| latency beyond five line periods | at most 64 cycles, all pixels equal | 24 (min 24, max 24) | bench run `test=workload` |
| testbench runs | all pass | 15 of 15 items | `make bench` |
| mutants caught | 26 of 30, 14 of 20 in control | passed (7 survivors, listed below) | `make bench` |
| setup slack at placement, slow corner | at least -0.43 ns | +0.30 ns, TNS 0 | `place_2` |
| smooth_loop slack at placement | at least 1.0 ns | +2.12 ns | `place_2` |
| hold at placement | repaired after the clock tree | -0.685 ns slow, -0.284 ns fast (SRAM inputs) | `place_2` |
| starting utilization | 54 % | 54.7 % (58.8 % after placement) | `place_2` |
| placement overflow | 0.05 | 0.0558 | `place_2` |
| scan chains | about 8 on pix_clk, 1 on hclk | 8 x 657 or 658, 1 x 291 | `place_2` |
| placed netlist against RTL | equivalent | equivalent | `make equivalence` |
| constraints on the placed DEF | lock, sdc, constrained, exceptions pass | all four pass (SIGNOFF PARTIAL, as an early run) | `make early` |

## Test command

    make test

It runs, into `build/` (a link to a folder outside the checkout keeps the
checkout small, but a plain folder serves):

- `make unit`: ten unit benches in Verilator, among them the smoothing loop
  against its original form (negative exact halves, `w = 0`, `w = 2^F`,
  extremes);
- `make bench`: `signoff run` on lock, design, bench and mutants;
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
  scan flop, an undriven `out_valid`) and must fail there.

`.ci/run` checks and installs what these use and calls `make test`. A run
from an empty `build/` took 8 minutes on 15 cores (before the netlist runs
were added, which take half a minute more).

## Tools the project needs

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs
  the design off. `signoff/rccb.toml` configures it and includes the locked
  limits in `signoff/rccb.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in
  `$FLOW_HOME` and the IHP SG13G2 kit.
- Verilator (unit benches), Python 3 (floorplan check, model check file),
  OpenROAD (layout picture).

## Closed

- Specification, interface and design review table; every review case
  names its test.
- RTL of every unit at full size with `F = 10`; all ten SRAMs behind one
  wrapper.
- Reference model (integer, smoothing recursion in its original form) and a
  second implementation in `tests/cases/make_model_check.py` that generates
  `tests/cases/model_check.hex`, which the testbench's `model` run compares.
- Testbench: eleven runs, all passing, each with a watchdog; unit benches.
- Constraints for modes `func` and `shift`, flow through global placement,
  equivalence, early sign-off and floorplan check in `make test`.
- Placed timing within the target at the slow corner and smooth_loop slack
  above 1.0 ns.

## Open

- Clock tree, timing repair at both corners, routing, antenna repair, fill
  and GDS; `make signoff` with every check in both modes; the scan shift and
  four-state runs on the final netlist (they run on the placed one); coverage
  and IR drop; RTL freeze and the locked outline. Scripts for the stages after global placement are being
  brought up and are not yet part of `make`.
- Hold at the SRAM inputs (-0.685 ns slow at placement) waits for delay
  cells after the clock tree.
- Mutant survivors of `make bench` (the bars pass with them):
  - `rccb_window.sv:58`, bit 10 of the line count stuck at 0: reached only by
    frames of 1,024 lines or more, and bench frames are at most 128 lines.
  - `rccb_clock_gate.sv:8`, the smoother's clock enable stuck at 1, and
    `rccb_smoother.sv:54`, line 1 counted as a smoothing line: both change
    which cycles the smoother's registers load. No bench run shows an output
    difference; whether any input does is not proved (the sign-off tool's
    proof did not finish).
  - `rccb_settings_xfer.sv:229`, the status request raised with nothing
    pending: the status transfer then repeats unchanged values, which changes
    only when STATUS is refreshed, and the bench checks values, not that
    timing.
  - `rccb_settings_xfer.sv:243` (frame count bit 2), `rccb_settings_xfer.sv:241`
    (a pending count dropped while the fabric side is in reset) and
    `rccb_weight_div.sv:49` (top remainder bit of the fourth divider step)
    now have tests in the `frames`, `hreset` and `knee` runs that fail on
    each of them; they were survivors of the sign-off run before those tests.
- Cell counts by unit lie over the plan's budgets in the back end (matrix
  4,899, recombination 6,437); the total stays near the estimate.
