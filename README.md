# RCCB color reconstruction engine

`rccb` turns the raw mosaic of an RCCB image sensor (red, two clear, blue in
each 2x2 quad) into full-resolution RGB for the tone mapping block of a
front-camera image processor. It takes two 14-bit pixels per cycle of
`pix_clk` and delivers two RGB pixels of 12 bits per color per cycle, five
line periods plus 24 cycles later. Settings arrive over a 32-bit AHB-Lite
register port on `hclk`. The block is one flat level in IHP SG13G2 with
about 32,000 standard cells and ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs
for 1,920-pixel lines, in five forms:

| Name | What it is | Pixel clock |
|---|---|---|---|
| `rccb` | the base, RTL frozen at commit `9add1c1` and its marker check mended at `1ecedc1`, with 1,561 spare cells for metal-only changes | 115 MHz (8.695 ns) |
| `rccb_eco` | the base with the edge stop, a metal-only ECO on the base's spare cells | 115 MHz |
| `rccb_fast` | the speed grade: the base's RTL on the base's outline, pins and supply straps | 135 MHz (7.407 ns) |
| `rccb_compact` | the compact derivative: the base's netlist in a die of 80 % of the base's, pins on the base's edges in the base's order | 115 MHz |
| `rccb_uhd` | the UHD derivative: 3,840-pixel lines with ten RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, the base's RTL and bench as patched copies (widths frozen at commit `9232ef4`, clock gates at `e7840c4`, the base's marker mend at `1ecedc1`), an outline of its own, pins on the base's edges in the base's order | 115 MHz |

![Spare cells of the base: register groups in red, arithmetic groups in blue, the generic grid in green, the spares that the edge stop uses in black; SRAMs in grey at the west and east ends](doc/images/spares.png)

The picture shows the base's spare cells on the final layout of
`rccb_eco` of run `full_17` (`make picture-spares`): register groups red,
arithmetic groups blue, generic groups green, the 286 spares that the edge
stop uses black. [doc/images/routed.png](doc/images/routed.png) is the
base's routed layout (`make picture-final`), [doc/images/routed_fast.png](doc/images/routed_fast.png)
the speed grade's,
[doc/images/routed_compact.png](doc/images/routed_compact.png) the compact
derivative's and [doc/images/routed_uhd.png](doc/images/routed_uhd.png) the
UHD derivative's (`make fast-picture-final`, `compact-picture-final`,
`uhd-picture-final`), all from the final DEFs of run `full_17`.

## Release 1.6

Release 1.6 stands on commit `6c590f4` and mends the marker check in all
five forms. The line timer took `in_eol` on a line's first pair as a good
start of line, so such a frame ran on, was sent and counted, and the next
frame, started soon after by a source that had given it up, was lost as a
marker error. The specification (Input protocol and blanking, Marker
errors) makes it a marker error, on the frame's first pair as on any later
line's, and now the line timer does too (commit `1ecedc1`); the locked
bench's markers test holds both cases and failed on the previous RTL.
Every form takes the line timer, so each was laid out again from
synthesis and signed off at its own targets and limits. Four flow changes
came out of the first layouts, each from a failing run: the routed timing
ECO's SRAM read buffer, never reached before, had a script error
(`da55524`, run `full_13`); the speed grade sizes its weak drivers after
the tree and in the routed ECO, as the base and the compact derivative do,
since its layout need no longer stay byte for byte (`96e66e7`, setup
-0.145 ns without it); the base's spare plan was renewed from the new
base's placement, where the edge stop on the old plan's groups missed
setup by 0.613 ns (`a4c93e5`, run `full_14`); and the SRAM lead step aims
at 0.55 ns by its placement estimate so that the routed layout keeps the
0.45 ns of the read budget (`6c590f4`, run `full_15`). One `make signoff`
from a clean checkout of that commit, beside the locked limits and with an
empty build folder and `HOME` (run `full_17`, 66.5 minutes, alone on the
machine), built all five and gave **SIGNOFF PASS** for each, with lock and
goals judged and the record written:

| Name | Sign-off | Configuration |
|---|---|---|
| `rccb` | SIGNOFF PASS, with spare cells | `signoff/rccb.toml` |
| `rccb_eco` | SIGNOFF PASS, metal-only on the base's spares | `signoff/rccb_eco.toml` |
| `rccb_fast` | SIGNOFF PASS at 135 MHz | `signoff/rccb_fast.toml` |
| `rccb_compact` | SIGNOFF PASS in 3,197,539 um2 | `signoff/rccb_compact.toml` |
| `rccb_uhd` | SIGNOFF PASS, clock-gated, 60.2 mW on the workload | `signoff/rccb_uhd.toml` |

`signoff run --release` passed on all five on the same build (runs
`release_17_*`), the layout targets of all five were met, and `make views`
built the hand-off views of all five. The five final DEFs are new; those
of run `full_16`, on the same commit, are byte for byte the same. Run
records: [runs/full_13.rst](runs/full_13.rst) to
[runs/full_17.rst](runs/full_17.rst), and the table of runs in
[runs/runs.csv](runs/runs.csv); `runs/signoff.csv` holds run `full_17`'s
figures.

Release 1.5 (commit `094e3bf`, run `full_12`) clock-gated the UHD
derivative bank by bank (specification section UHD power recovery), 70.7
to 59.5 mW on the workload at that layout, with the gates in a patch of
their own (`uhd/gating.patch`, RTL frozen at commit `e7840c4`); release
1.4's RTL stays buildable from `uhd/rtl.patch` as the lockstep run's
reference. Release 1.4 (commit `df9dee8`, run `full_11`) added the UHD
derivative, the engine for 3,840-pixel lines (3840 x 2160 at up to 27
frames per second) with ten 1024x64 SRAMs, in an outline of 3,213.60 x
2,060.10 um (6,620,337 um2, 1.560:1) that was the smallest of five channel
trials that routed (run `uhd_outline`) and is now held by the locked
limits. Release 1.3 (commit `9af1909`, run `full_9`) put spare cells into
the base and made `rccb_eco` a metal-only ECO on them. The base's outline
was fixed at RTL freeze, 2,511.84 x 1,591.38 um (54 % at 1.6:1), and the
compact derivative's at 2,249.76 x 1,421.28 um (79.99 % of the base's
die); both are held by the locked limits, and every derivative keeps the
base's ports and the order of its pins along each edge (frozen check).
Each earlier release stays buildable at its commit.

## Targets and results

Figures come from run `full_17` on commit `6c590f4` (the layout, clock
tree and placement reports of its build, and its sign-off runs), unless a
row names another run. (est.) marks a figure that rests on an estimate
that the run notes: power from a simulation without cell delays; slow and
fast RC as the nominal extraction times 1.12 and 0.88, and at the fast
corner the SRAM's view characterized at -55 C for -40 C; IR drop with
every TopMetal1 pin as an ideal feed.

| Target | Limit | `rccb` | `rccb_eco` | `rccb_fast` | `rccb_compact` | `rccb_uhd` |
|---|---|---|---|---|---|---|
| pixel clock, slow corner | 8.695 ns; 7.407 ns for `rccb_fast` | 8.695 ns | 8.695 ns | 7.407 ns | 8.695 ns | 8.695 ns |
| standard cells (final; after synthesis) | at most 64,000 | 31,094; 31,947 | 31,470; 32,174 | 31,697; 32,260 | 31,094; 31,947 | 30,692; 31,381 |
| SRAM area | at least 1,500,000 um2; 2,639,000 um2 for `rccb_uhd` | 1,501,024 um2 | the same | the same | the same | 2,639,461 um2 |
| output pixels per cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| latency beyond five line periods | at most 64 cycles, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 |
| testbench runs on RTL; on netlists | all pass | 15 of 15; 22 of 22 | 16 of 16; 24 of 24 | 15 of 15; 22 of 22 | 15 of 15; 22 of 22 | 15 of 15; 22 of 22 |
| mutants caught, all and control, with the extra bench | 85 %, 70 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % |
| the same, design's bench alone (binds at a release) | 85 %, 70 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % |
| line and branch coverage | at least 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % |
| setup, function mode, slow / typical / fast (est.) | met | +0.647 / +2.911 / +3.629 ns | +0.506 / +2.911 / +3.630 ns | +0.164 / +1.890 / +2.501 ns | +0.196 / +3.045 / +3.693 ns | +0.699 / +2.612 / +3.449 ns |
| setup, shift mode, slow (est.) | met | +6.474 ns | +6.474 ns | +5.170 ns | +6.742 ns | +6.827 ns |
| hold, worst of every mode and corner (est.) | met; the ECO, the grade and the derivatives at least the base's +0.067 ns of release 1.2 | +0.091 ns (fast) | +0.091 ns (fast) | +0.079 ns (fast) | +0.112 ns (fast) | +0.126 ns (fast) |
| `smooth_loop` setup, slow / typical / fast (est.) | positive | +2.609 / +4.864 / +6.147 ns | the same | +1.485 / +3.653 / +4.910 ns | +2.467 / +4.790 / +6.108 ns | +2.090 / +4.575 / +5.977 ns |
| `smooth_loop` slack at placement, slow | at least 1.0 ns; 0.5 ns for `rccb_fast` | +2.29 ns | layout of the base | +1.03 ns | +2.04 ns | +2.22 ns |
| SRAM reads at placement, least of ten, at zero skew; with the 0.45 ns lead | positive with the lead for `rccb_uhd` | | | | | +0.277 ns (CR1); +0.727 ns |
| crossings and reset inputs, maximum delay | at most 8.0 ns; 7.0 ns for `rccb_fast` | 8.0 ns | 8.0 ns | 7.0 ns | 8.0 ns | 8.0 ns |
| clock insertion, pix_clk, mean, slow / typical / fast (est.) | reported | 2.628 / 1.679 / 1.161 ns | 2.629 / 1.680 / 1.161 ns | 1.891 / 1.197 / 0.816 ns | 1.889 / 1.185 / 0.799 ns | 2.476 / 1.594 / 1.106 ns |
| clock insertion, hclk, mean, slow / typical / fast (est.) | reported | 0.684 / 0.445 / 0.316 ns | 0.688 / 0.447 / 0.317 ns | 0.591 / 0.384 / 0.271 ns | 0.594 / 0.387 / 0.273 ns | 0.847 / 0.543 / 0.372 ns |
| clock skew, pix_clk, slow / typical / fast (est.) | reported | 0.287 / 0.156 / 0.081 ns | 0.288 / 0.156 / 0.082 ns | 0.474 / 0.285 / 0.185 ns | 0.229 / 0.145 / 0.097 ns | 0.220 / 0.125 / 0.102 ns |
| clock skew, hclk, slow / typical / fast (est.) | reported | 0.022 / 0.031 / 0.037 ns | 0.026 / 0.032 / 0.038 ns | 0.013 / 0.013 / 0.014 ns | 0.013 / 0.016 / 0.018 ns | 0.030 / 0.032 / 0.036 ns |
| clock slew at register pins | at most 150 ps | 73 ps | 73 ps | 71 ps | 66 ps | 83 ps |
| SRAM clock lead over its capture registers, least of ten (slow) | at least 0.45 ns for `rccb_fast`, `rccb_compact` and `rccb_uhd` |  |  | 0.527 ns (LB1) | 0.581 ns (CR0) | 0.558 ns (CR0), 0.543 ns to the earliest capture register; every SRAM clocked above its capture gate |
| loads on a clock leaf, largest; free leaf places, pix_clk and hclk | at most 6 for `rccb_fast` and the derivatives; the base leaves free places on every leaf | 7 (one trunk net with five buffers and two SRAM clocks), 6 elsewhere; 3,132 and 161 | the base's tree | 6; 2,944 and 101 | 6; 1,830 and 101 | 6; 3,769 and 115 |
| starting utilization | 54 %; reported for `rccb_fast`; 67 to 69 % for `rccb_compact`; at least 45 % for `rccb_uhd` | 54.0 % | the base's floorplan | 54.0 % | 68.0 % | 50.1 % |
| final utilization | reported | 60.0 % | 60.0 % | 58.9 % | 74.2 % | 53.2 % |
| die area, aspect ratio (locked goals) | 3,997,000 to 3,997,600 um2, 1.55 to 1.65; at most 3,197,834 um2 for `rccb_compact`; the smallest that routes for `rccb_uhd` | 3,997,292 um2, 1.578 | the same | the same | 3,197,539 um2, 1.583 | 6,620,337 um2, 1.560 |
| nets across the mouth of channels W2 and E2, against usable tracks | reported for the derivatives |  |  |  | 264 and 318 of 521 | 286 and 336 of 441 |
| global route, gcell edges over the adjusted capacity | reported for the derivatives; none in a channel for `rccb_uhd` |  |  |  | 11, all with free tracks (4 in W1, 1 in E2) | 19, all with free tracks, none in a channel |
| ports, pins, pin order, outline, TopMetal1 against the base | unchanged for `rccb_fast`; ports and pin order for the derivatives |  |  | unchanged (frozen check) | ports and pin order unchanged (frozen check) | ports and pin order unchanged (frozen check) |
| instances moved by the ECO | at most 2 % |  | 0 of 47,086 |  |  |  |
| spare cells of the base: cells, groups; within 150 um of each trial cell | twice the trial ECO's need of each master and clock | 1,561 and 342 ties and diodes in 114 groups; every need matched twice (floorplan check) | 286 used, 1,275 left | none | none | none |
| metal-only ECO: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0 (frozen base layers) |  | 0, 0, 0, 0; 612 |  |  |  |
| edge stop's paths, setup into the step and the compare register, slow (flow's report, extracted) | met without spare buffers |  | +0.747 ns, +3.862 ns |  |  |  |
| power, workload (est.) | reported; at most 63.6 mW for `rccb_uhd` | 67.9 mW | 67.9 mW | 76.8 mW | 66.3 mW | 60.2 mW; 68.8 mW estimated at the product's line timing (release 1.4: 70.7 and 79.3 mW) |
| static IR drop, fed at the TopMetal1 pins (est.) | at most 3 % | 0.03 % | 0.03 % | 0.06 % | 0.04 % | 0.05 % |
| router violations, antenna, DRC, LVS | none | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean |
| final netlist against the RTL (equivalence tool) | equivalent | placed and final netlists EQUIVALENT | final EQUIVALENT | final EQUIVALENT | final EQUIVALENT | placed and final netlists EQUIVALENT |
| gated RTL against release 1.4's RTL | bit-identical outputs for `rccb_uhd` |  |  |  |  | lockstep: every output on every cycle of all 11 bench tests identical; settings transfer and register file EQUIVALENT with the gates as enables |
| clock gates: new gates and their registers; gate to its registers' centre, largest; enable setup slack, least (slow) | reported for `rccb_uhd` |  |  |  |  | 28 and 2,001; 31.1 um; +2.823 ns |
| sign-off rtl check, points on random cycles | proved where it can | 348 of 19,597 | 352 of 19,744 | 350 of 19,597 | 226 of 19,597 | 226 of 19,710 |
| scan shift of the final netlist | every flop, intact | 5,737 flops (188 spare), SCAN PASS | 5,737 flops, SCAN PASS | 5,549 flops, SCAN PASS | 5,549 flops, SCAN PASS | 5,580 flops, SCAN PASS |
| control outputs after reset, four states | known | known | known | known | known | known |

## Test command

    make test

It runs the unit benches and the sign-off command's bench, mutant and
coverage checks of both revisions and of the UHD derivative, the base's flow
through global placement and its spare step, with its equivalence, early,
floorplan (spare counts included), scan and reset checks, the speed grade's
and the compact derivative's flows through global placement with their
early and floorplan checks, the UHD derivative's flow through global
placement with its early and floorplan checks and the equivalence of its
placed netlist, its lockstep run against release 1.4's RTL, its gating
equivalence jobs, its gates' enable duty on the workload, the driver
sizing's refusal test, and the project's checks on bad inputs (the lockstep
and the equivalence jobs each on a wrong enable, the power split on four
bad inputs among them). `.ci/run` installs what these use and calls `make
test`; a run from an empty `build/` in a fresh clone with an empty `HOME`
took 13.3 minutes alone on commit `99a4074` (release 1.6's README) and
14.0 minutes on commit `1ecedc1` (the line timer's mend) beside a
clean-checkout `make signoff`. CI
leaves to `make signoff` each form's layout after global placement, the
equivalence, scan shift and four-state reset runs on the final netlists,
and every sign-off check on the layouts (timing, electrical, power, IR
drop, routing, antennas, DRC, LVS, frozen, goals and record).
[doc/flow.rst](doc/flow.rst) lists every make target, `make signoff` and
`make views` among them.

## Tools the project needs

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs
  the design off. `signoff/rccb.toml`, `signoff/rccb_eco.toml`,
  `signoff/rccb_fast.toml`, `signoff/rccb_compact.toml` and
  `signoff/rccb_uhd.toml` configure it and include the locked limits in
  `signoff/rccb.limits.toml`, `signoff/rccb_fast.limits.toml`,
  `signoff/rccb_compact.limits.toml` and `signoff/rccb_uhd.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in
  `$FLOW_HOME` and the IHP SG13G2 kit.
- Verilator (unit benches, the gates' duty run), Python 3 (floorplan check,
  scan trace, layout targets, model check file, ECO change list, spare
  need, plan and assignment, pin table, channel report, lockstep copies,
  power split), Z3 (proofs of the nets that the
  ECO reuses), GNU patch, OpenROAD (layout pictures), KLayout's Python
  module (picture of the spare cells).

## Documents

- [Specification](doc/spec.rst): function, line schedule, SRAM use,
  crossings, resets, timing budgets, floorplan, the edge stop of `rccb_eco`,
  the speed grade, the compact derivative's outline, channels and tree, the
  spare cells with the metal-only edge stop, and the UHD derivative's
  memories, widths, register range, SRAM read and outline, and its power
  recovery by clock gating.
- [Interface](doc/interface.rst): ports, registers and the outcome where
  requests meet, and the UHD derivative's register range.
- [Integration](doc/integration.rst): hand-off views with the models of
  both modes, pins, supplies, clocks, port budgets, swapping grades, the
  derivatives' places in a chip, spare cells and later metal changes,
  programming and test.
- [Design review](doc/design_review.rst): failing cases, fixes and the
  tests that cover them.
- [Build, checks and sign-off](doc/flow.rst): what each make target does.
- [Runs](runs/): `runs/runs.csv`, a record of each run that decided
  something, and `runs/signoff.csv`, the figures that the record check
  compares.

## Closed

- Specification, interface and design review for all five, the speed
  grade's budgets at 7.407 ns, the compact derivative's outline and
  channels, and the spare cells and the metal-only edge stop among them;
  the outcomes at the pixel input, the resets and the status count that
  the specification left open (frame end at any height, the earliest start
  of frame after a marker error, input outside a frame, when a frame
  counts as completed, the pixel reset and the count, the first input read
  after the pixel reset, a stopped hclk).
- RTL of every unit, frozen, with the marker check mended: `in_eol` on a
  line's first pair is a marker error in every form, as the locked bench's
  markers test (cases 9 and 10) and the line timer's unit bench check; the
  edge stop as a patch, its compare pipelined for a metal-only change;
  reference model, second implementation, testbench, extra bench of probes
  and unit benches.
- All five forms laid out again with the mended line timer and signed off
  from one clean-checkout `make signoff` (run `full_17`), in two waves of
  sign-off runs, with every layout target met; the release bars on all
  five on the same layouts (runs `release_17_*`); hand-off views of all
  five from that build.
- The UHD derivative's power recovery: 28 clock gates on the SRAM write
  data and capture registers, the settings transfer, the pixel shadows, the
  status transfer, the frame counts, the register file's settings, the
  window and the output register, each enable derived from the RTL; 60.2
  mW on the workload against the goal of 63.6 mW (release 1.4: 70.7 mW);
  outputs bit-identical to release 1.4's in the lockstep run, two units
  proved by equivalence; every SRAM clocked above its capture gate with a
  lead of at least 0.543 ns to each capture register; no global route
  overflow in any channel.
- The UHD derivative: every count of pixels, pairs, columns and words
  widened for 3,840-pixel lines in an RTL patch, the bench patched to match
  (widths test at 3,840 pixels and at a line period past the cycle count's
  ceiling), the 1024x64 SRAMs read in one cycle with a designed clock lead
  of at least 0.45 ns after routing, the latency constant unchanged at 24,
  its outline from five channel trials, its floorplan check and views.
- Spare cells in the base: register, arithmetic and generic groups with
  their own ties and diodes, sized at twice the edge stop's need of each
  master and clock within 150 um on the base's own placement (checked in
  CI), flops on their clock's leaves and in the scan chains from the
  start, added by a base-only step after global placement; the base's
  tree with free places on every leaf and its weak drivers sized.
- The edge stop as a metal-only ECO on those spares: mapped onto the spare
  masters, each cell on a spare near its fan-in and fan-out, proved equal
  to the patched RTL, every base cell, filler and tap kept (frozen base
  layers, nothing excepted), only the changed nets routed again.
- The speed grade at 135 MHz on the frozen RTL, on the base's footprint,
  with its weak drivers sized as in the base.
- The compact derivative in 79.99 % of the base's die, held by its locked
  limits.
- Hand-off views of all five, with timing models of the function and the
  scan shift mode at every corner, each from a session of its own, and the
  integration notes.

## Open

- The UHD derivative's power at the product's line timing (1.6 %
  blanking) is an estimate from the workload's per-instance report (68.8
  mW, release 1.4: 79.3 mW): gated banks scale with their gates' enable
  shares, logic and SRAMs wholly with the active share; vertical blanking,
  once-a-frame events and glitches are left out.
- The gated RTL is proved against release 1.4's by equivalence only for
  the settings transfer and the register file. The whole engine, the SRAM
  wrapper and the window differ in idle cycles at their own ports, and the
  recombination's proof ends undecided; they rest on the lockstep run,
  which covers the bench's 11 tests and not every input sequence. A read
  that completes while the pixel reset is asserted is no longer captured
  (design review row 62), which rests on the lockstep tests too.
- A clock gate's enable stuck open changes no output. The gates' probes
  catch it (mutant 14 of the UHD draw, a capture gate's test input stuck at
  1), but an extra bench does not count at a release, where it survives
  (run `release_17_uhd`). Release 1.5's mutant 109 (the line timer's line
  count without a reset) was not drawn in this release's UHD draw; that it
  changes no output was not proved. The gates' probes allow a few cycles after each reset and spans of up to 300
  ns around the settings and status events, inside which an extra pulse
  goes unseen, and no bench raises `test_mode`, so the gates' test input is
  exercised only by the scan shift run.
- The UHD derivative's hclk insertion is 0.847 ns at the slow corner
  (release 1.4: 0.533 ns) with the gated subtrees, and its power on the
  workload rose from release 1.5's 59.5 to 60.2 mW with the new layout
  (clock network 7.08 to 7.73 mW). Its global
  route leaves 19 gcell edges over the adjusted capacity, all outside the
  channels and all with free tracks under them.
- The UHD derivative's strips in rows along the north and south edges,
  which might give a die about 10 % smaller, were not tried: they need a
  supply grid of their own. Its cycle count within a line keeps 11 bits
  with 106 cycles of headroom at 3,840 pixels.
- Design review rows 48 to 53 of the UHD derivative came from its first
  synthesis and runs, and rows 58 to 62 of its power recovery from the
  gated RTL's unit benches, its first layouts and its equivalence jobs.

- The compact derivative's worst setup path (+0.196 ns; release 1.5:
  +0.501 ns) spends 1.51 ns in one `sg13g2_nand4_1` after LB3's capture
  register on 98 fF; the driver sizing covers buffers and inverters only.
  Channel W1 is its fullest (421 nets across its mouth against 446 usable
  tracks, 4 gcell edges over the adjusted capacity at global route), and
  its routed timing ECO buffers 25 SRAM read nets over 50 fF.
- The speed grade's pix_clk skew is 0.474 ns at the slow corner (release
  1.5: 0.298 ns) and its setup +0.164 ns, with hold +0.079 ns against the
  bar of +0.067 ns.
- Design review rows 31 to 34 of the compact derivative came from its first
  runs, not from a review before its layout scripts were written.
- The spare plan is sized from the edge stop's need on the first routed
  base of the mended line timer (run `full_14`), which shares the spare
  base's global placement; any later change of the base's netlist moves
  its placement, so the plan has to be renewed with it (run `full_14`
  showed the ECO 0.613 ns short on the old plan). The ECO's 8 fanout
  buffers are counted in the spare table of the specification but not in
  the need that the floorplan check matches.
- The SRAM lead step reads the tree with placement estimates, and routed
  leads came out up to 0.10 ns lower (run `full_15`); the 0.1 ns margin
  rests on the three forms of that run. The base's tree has one trunk net
  with seven loads (five buffers and the clocks of LB2 and LB3).
- Design review rows 39 and 40 were reasoned from the database's and the
  scan stitch's rules, not shown by a failing run; rows 41 and 42 came from
  the first metal-only ECO runs.
- The clock insertion of every form changed with its new layout (the
  base's pix_clk 2.756 to 2.628 ns at the slow corner); a chip balances
  to release 1.6's models.
- The metal-only ECO's worst path, the 16-bit subtract into the step
  register, has +0.506 ns at sign-off, so no timing repair was needed; the ECO script rewires spare buffers for
  fanout only, and a later change that misses timing would need a repair
  by spare buffers and delay cells written first. Antennas were cured by
  the router's layer jumps (one jumper in run `eco_metal_1`); connecting a
  group's diode is not scripted.
- The smoother's clock enable stuck at 1 and line 1 counted as a smoothing
  line change no output in any run, in every form. Only the probes of the
  extra bench catch them, and an extra bench does not count at a release,
  where they survive in the four earlier forms (96.7 % and 95.0 % caught,
  runs `release_17_*`). In the UHD derivative's draw the second survives
  at the release beside mutant 14 above (96.7 % and 95.0 %). That they
  change no output is not proved.
- Sign-off's rtl check rests on 20,000 random cycles for 226 to 352 of
  some 19,600 compare points in each (226 of 19,710 in the UHD derivative; the
  clear interpolator's divider output); the equivalence tool proves the
  base's and the UHD derivative's placed and final netlists and the final
  netlists of the ECO, the speed grade and the compact derivative.
- Estimates, as the run notes say: power, slow and fast RC, the SRAM's fast
  view (-55 C), IR drop with ideal feeds. DRC density rules were not run (no
  metal fill), and a release run leaves out the kit's extra DRC rules.
- Cell counts by unit lie over the plan's budgets in the back end (matrix
  4,899, recombination 6,437); the total stays near the estimate.
- The hand-off timing models carry no derate and leave out exceptions
  between the two clocks; the shift models assume `test_mode` and both
  resets held at 1.
