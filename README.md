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
| `rccb` | the base, RTL frozen at commit `9add1c1`, with 1,573 spare cells for metal-only changes | 115 MHz (8.695 ns) |
| `rccb_eco` | the base with the edge stop, a metal-only ECO on the base's spare cells | 115 MHz |
| `rccb_fast` | the speed grade: the base's RTL on the base's outline, pins and supply straps | 135 MHz (7.407 ns) |
| `rccb_compact` | the compact derivative: the base's netlist in a die of 80 % of the base's, pins on the base's edges in the base's order | 115 MHz |
| `rccb_uhd` | the UHD derivative: 3,840-pixel lines with ten RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, the base's RTL and bench as patched copies (RTL patch frozen at commit `9232ef4`), an outline of its own, pins on the base's edges in the base's order | 115 MHz |

![Spare cells of the base: register groups in red, arithmetic groups in blue, the generic grid in green, the spares that the edge stop uses in black; SRAMs in grey at the west and east ends](doc/images/spares.png)

The picture shows the base's spare cells on the final layout of
`rccb_eco` of run `eco_metal_2`, the same DEF as in run `full_9` (`make
picture-spares`): register groups red,
arithmetic groups blue, generic groups green, the 296 spares that the edge
stop uses black. [doc/images/routed.png](doc/images/routed.png) is the
base's routed layout (run `spare_1`, `make picture-final`), [doc/images/routed_fast.png](doc/images/routed_fast.png)
the speed grade's and
[doc/images/routed_compact.png](doc/images/routed_compact.png) the compact
derivative's and [doc/images/routed_uhd.png](doc/images/routed_uhd.png) the
UHD derivative's (the final DEF of runs `uhd_first` and `full_11`, `make
uhd-picture-final`).

## Release 1.4

Release 1.4 stands on commit `df9dee8` and adds the UHD derivative
`rccb_uhd`, the engine for 3,840-pixel lines (3840 x 2160 at up to 27
frames per second at 115 MHz) with ten 1024x64 SRAMs. Its RTL and bench are
the frozen ones widened by patches applied to a copy (`uhd/rtl.patch`,
frozen at commit `9232ef4`, and `uhd/tb.patch`), and its outline, 3,213.60
x 2,060.10 um (6,620,337 um2, 1.560:1, 50.2 % starting utilization), is
the smallest of five channel trials that routed (run `uhd_outline`,
specification section UHD derivative); it is fixed with the RTL patch, and
the locked limits hold no die area for it yet. One `make signoff` from a
clean checkout of that commit, beside the locked limits and with an empty
build folder and `HOME` (run `full_11`, 59.0 minutes, at most 40.2 GB in
use on the machine, with CI beside it for 12.5 of them), built all five and
gave **SIGNOFF PASS** for each, with lock, goals and record judged:

| Name | Sign-off | Configuration |
|---|---|---|
| `rccb` | SIGNOFF PASS, with spare cells | `signoff/rccb.toml` |
| `rccb_eco` | SIGNOFF PASS, metal-only on the base's spares | `signoff/rccb_eco.toml` |
| `rccb_fast` | SIGNOFF PASS at 135 MHz | `signoff/rccb_fast.toml` |
| `rccb_compact` | SIGNOFF PASS in 3,197,539 um2 | `signoff/rccb_compact.toml` |
| `rccb_uhd` | SIGNOFF PASS with 3,840-pixel lines in 6,620,337 um2 | `signoff/rccb_uhd.toml` |

The final DEFs of the four earlier forms are byte for byte those of
release 1.3 (run `full_9`), and their rows of `runs/signoff.csv` did not
move; the derivative's DEF is that of its first sign-off runs `uhd_first`
and `uhd_second`, which recorded its rows. `signoff run --release` passed
on `rccb_uhd` of the same build (run `release_uhd_1`), and `make views`
built the hand-off views of all five (those of the four earlier forms byte
for byte release 1.3's). The release bars of the other forms
stand from release 1.3 (`rccb`, `rccb_eco`), 1.2 (`rccb_compact`) and 1.1
(`rccb_fast`), on the same layouts. Run records:
[runs/full_11.rst](runs/full_11.rst) (after run `full_10`, which stopped
in its second wave, [runs/full_10.rst](runs/full_10.rst)), the derivative's
outline in
[runs/uhd_outline.rst](runs/uhd_outline.rst) and its first sign-off in
[runs/uhd_first.rst](runs/uhd_first.rst), the earlier releases in
[runs/full_9.rst](runs/full_9.rst) and before, and the table of runs in
[runs/runs.csv](runs/runs.csv).

Release 1.3 (commit `9af1909`, run `full_9`) put spare cells into the base
and made `rccb_eco` a metal-only ECO on them. The base's outline was fixed
at RTL freeze, 2,511.84 x 1,591.38 um (54 % at 1.6:1), and the compact
derivative's at 2,249.76 x 1,421.28 um (79.99 % of the base's die); both
are held by the locked limits, and every derivative keeps the base's ports
and the order of its pins along each edge (frozen check).

## Targets and results

Figures come from run `full_11` on commit `df9dee8`, unless a row names
another run. Those of `rccb` and `rccb_eco` repeat runs `full_9`,
`spare_base_2` and `eco_metal_2`, those of `rccb_fast` runs `full_9`,
`full_8` and `full_7`, those of `rccb_compact` runs `full_9`, `full_8` and
`compact_5`, and those of `rccb_uhd` runs `uhd_first` and `uhd_second`
(the same final DEFs in each case).
(est.) marks a figure that rests on an estimate that the run notes: power
from a simulation without cell delays; slow and fast RC as the nominal
extraction times 1.12 and 0.88, and at the fast corner the SRAM's view
characterized at -55 C for -40 C; IR drop with every TopMetal1 pin as an
ideal feed.

| Target | Limit | `rccb` | `rccb_eco` | `rccb_fast` | `rccb_compact` | `rccb_uhd` |
|---|---|---|---|---|---|---|
| pixel clock, slow corner | 8.695 ns; 7.407 ns for `rccb_fast` | 8.695 ns | 8.695 ns | 7.407 ns | 8.695 ns | 8.695 ns |
| standard cells (final; after synthesis) | at most 64,000 | 31,291; 32,084 | 31,473; 32,213 | 31,561; 32,168 | 31,291; 32,084 | 31,161; 32,039 |
| SRAM area | at least 1,500,000 um2; 2,639,000 um2 for `rccb_uhd` | 1,501,024 um2 | the same | the same | the same | 2,639,461 um2 |
| output pixels per cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| latency beyond five line periods | at most 64 cycles, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 |
| testbench runs on RTL; on netlists | all pass | 15 of 15; 22 of 22 | 16 of 16; 24 of 24 | 15 of 15; 22 of 22 | 15 of 15; 22 of 22 | 15 of 15; 22 of 22 |
| mutants caught, all and control, with the extra bench | 85 %, 70 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % |
| the same, design's bench alone (binds at a release) | 85 %, 70 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % |
| line and branch coverage | at least 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % |
| setup, function mode, slow / typical / fast (est.) | met | +0.625 / +2.821 / +3.588 ns | +0.530 / +2.821 / +3.588 ns | +0.169 / +1.958 / +2.527 ns | +0.501 / +2.876 / +3.629 ns | +0.530 / +2.618 / +3.469 ns |
| setup, shift mode, slow (est.) | met | +6.475 ns | +6.475 ns | +5.474 ns | +6.588 ns | +6.269 ns |
| hold, worst of every mode and corner (est.) | met; the ECO, the grade and the derivatives at least the base's +0.067 ns of release 1.2 | +0.087 ns (fast) | +0.087 ns (fast) | +0.075 ns (fast) | +0.109 ns (fast) | +0.101 ns (fast) |
| `smooth_loop` setup, slow / typical / fast (est.) | positive | +2.603 / +4.858 / +6.135 ns | the same | +1.160 / +3.484 / +4.816 ns | +2.269 / +4.629 / +5.997 ns | +2.634 / +4.856 / +6.132 ns |
| `smooth_loop` slack at placement, slow | at least 1.0 ns; 0.5 ns for `rccb_fast` | +2.25 ns (run `spare_1`) | layout of the base | +1.16 ns (run `fast_2`) | +2.32 ns (run `compact_2`) | +2.25 ns (run `uhd_outline`) |
| SRAM reads at placement, least of ten, at zero skew; with the 0.45 ns lead | positive with the lead for `rccb_uhd` | | | | | +0.155 ns (CD2); +0.605 ns (run `uhd_outline`) |
| crossings and reset inputs, maximum delay | at most 8.0 ns; 7.0 ns for `rccb_fast` | 8.0 ns | 8.0 ns | 7.0 ns | 8.0 ns | 8.0 ns |
| clock insertion, pix_clk, mean, slow / typical / fast (est.) | reported | 2.756 / 1.762 / 1.222 ns | 2.757 / 1.763 / 1.223 ns | 1.803 / 1.139 / 0.773 ns | 1.775 / 1.125 / 0.767 ns | 2.271 / 1.428 / 0.969 ns |
| clock insertion, hclk, mean, slow / typical / fast (est.) | reported | 0.627 / 0.429 / 0.321 ns | 0.628 / 0.430 / 0.321 ns | 0.594 / 0.384 / 0.269 ns | 0.574 / 0.372 / 0.259 ns | 0.533 / 0.349 / 0.247 ns |
| clock skew, pix_clk, slow / typical / fast (est.) | reported | 0.381 / 0.213 / 0.132 ns | 0.381 / 0.213 / 0.126 ns | 0.298 / 0.151 / 0.071 ns | 0.406 / 0.238 / 0.146 ns | 0.198 / 0.141 / 0.119 ns |
| clock skew, hclk, slow / typical / fast (est.) | reported | 0.014 / 0.014 / 0.016 ns | 0.014 / 0.014 / 0.015 ns | 0.018 / 0.021 / 0.022 ns | 0.011 / 0.011 / 0.011 ns | 0.014 / 0.012 / 0.011 ns |
| clock slew at register pins | at most 150 ps | 81 ps | 81 ps | 87 ps | 75 ps | 103 ps |
| SRAM clock lead over its capture registers, least of ten (slow) | at least 0.45 ns for `rccb_fast`, `rccb_compact` and `rccb_uhd` |  |  | 0.503 ns (LB0) | 0.471 ns (CR0) | 0.482 ns (CD1) |
| loads on a clock leaf, largest; free leaf places, pix_clk and hclk | at most 6 for `rccb_fast` and the derivatives; the base leaves free places on every leaf | 6; 3,137 and 113 | the base's tree | 6; 2,637 and 101 | 6; 3,569 and 101 | 6; 1,816 and 99 |
| starting utilization | 54 %; reported for `rccb_fast`; 67 to 69 % for `rccb_compact`; at least 45 % for `rccb_uhd` | 54.0 % | the base's floorplan | 54.0 % | 68.0 % | 50.2 % |
| final utilization | reported | 60.1 % | 60.1 % | 58.7 % | 74.3 % | 53.1 % |
| die area, aspect ratio (locked goals) | 3,997,000 to 3,997,600 um2, 1.55 to 1.65; at most 3,197,834 um2 for `rccb_compact`; the smallest that routes for `rccb_uhd` | 3,997,292 um2, 1.578 | the same | the same | 3,197,539 um2, 1.583 | 6,620,337 um2, 1.560 |
| nets across the mouth of channels W2 and E2, against usable tracks | reported for the derivatives |  |  |  | 258 and 343 of 521 (run `compact_5`) | 264 and 324 of 441 (run `uhd_outline`) |
| global route, gcell edges over the adjusted capacity | reported for the derivatives; none in a channel for `rccb_uhd` |  |  |  | 13, all with free tracks (run `compact_2`) | 21, all with free tracks; in a channel one, E2 by one vertical track (run `uhd_outline`) |
| ports, pins, pin order, outline, TopMetal1 against the base | unchanged for `rccb_fast`; ports and pin order for the derivatives |  |  | unchanged (frozen check) | ports and pin order unchanged (frozen check) | ports and pin order unchanged (frozen check) |
| instances moved by the ECO | at most 2 % |  | 0 of 47,415 |  |  |  |
| spare cells of the base: cells, groups; within 150 um of each trial cell | twice the trial ECO's need of each master and clock | 1,573 and 339 ties and diodes in 113 groups; every need matched twice (floorplan check) | 296 used, 1,277 left | none | none | none |
| metal-only ECO: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0 (frozen base layers) |  | 0, 0, 0, 0; 614 |  |  |  |
| edge stop's paths, setup into the step and the compare register, slow (flow's report, extracted) | met without spare buffers |  | +0.818 ns, +4.161 ns |  |  |  |
| power, workload (est.) | reported | 68.0 mW | 68.0 mW | 76.7 mW | 66.0 mW | 70.7 mW |
| static IR drop, fed at the TopMetal1 pins (est.) | at most 3 % | 0.03 % | 0.03 % | 0.05 % | 0.04 % | 0.04 % |
| router violations, antenna, DRC, LVS | none | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean |
| final netlist against the RTL (equivalence tool) | equivalent | placed and final netlists EQUIVALENT | final EQUIVALENT | final EQUIVALENT | final EQUIVALENT | placed and final netlists EQUIVALENT |
| sign-off rtl check, points on random cycles | proved where it can | 350 of 19,597 | 348 of 19,744 | 341 of 19,597 | 350 of 19,597 | 226 of 19,680 |
| scan shift of the final netlist | every flop, intact | 5,737 flops (188 spare), SCAN PASS | 5,737 flops, SCAN PASS | 5,549 flops, SCAN PASS | 5,549 flops, SCAN PASS | 5,570 flops, SCAN PASS |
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
placed netlist, the driver sizing's refusal test, and the project's checks
on bad inputs. `.ci/run` installs what these use and calls `make test`; a
run from an empty `build/` in a fresh clone with an empty `HOME` took 12.5
minutes on commit `df9dee8` beside a clean-checkout `make signoff`. CI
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
- Verilator (unit benches), Python 3 (floorplan check, scan trace, layout
  targets, model check file, ECO change list, spare need, plan and
  assignment, pin table, channel report), Z3 (proofs of the nets that the
  ECO reuses), GNU patch, OpenROAD (layout pictures), KLayout's Python
  module (picture of the spare cells).

## Documents

- [Specification](doc/spec.rst): function, line schedule, SRAM use,
  crossings, resets, timing budgets, floorplan, the edge stop of `rccb_eco`,
  the speed grade, the compact derivative's outline, channels and tree, the
  spare cells with the metal-only edge stop, and the UHD derivative's
  memories, widths, register range, SRAM read and outline.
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
  channels, and the spare cells and the metal-only edge stop among them.
- RTL of every unit, frozen; the edge stop as a patch, its compare
  pipelined for a metal-only change; reference model, second
  implementation, testbench, extra bench of probes and unit benches.
- All five forms signed off from one clean-checkout `make signoff` (run
  `full_11`), in two waves of sign-off runs; the four earlier forms' final
  DEFs byte for byte those of release 1.3; the release bars on `rccb_uhd`
  there, on `rccb` and `rccb_eco` at release 1.3, on `rccb_compact` at
  release 1.2 and on `rccb_fast` at release 1.1, on the same layouts.
- The UHD derivative: every count of pixels, pairs, columns and words
  widened for 3,840-pixel lines in an RTL patch, the bench patched to match
  (widths test at 3,840 pixels and at a line period past the cycle count's
  ceiling), the 1024x64 SRAMs read in one cycle with a designed clock lead
  of at least 0.48 ns, the latency constant unchanged at 24, its outline
  from five channel trials, its floorplan check and views.
- Spare cells in the base: register, arithmetic and generic groups with
  their own ties and diodes, sized at twice the trial ECO's need of each
  master and clock within 150 um (checked in CI), flops on their clock's
  leaves and in the scan chains from the start, added by a base-only step
  after global placement; the base's tree with free places on every leaf
  and its weak drivers sized.
- The edge stop as a metal-only ECO on those spares: mapped onto the spare
  masters, each cell on a spare near its fan-in and fan-out, proved equal
  to the patched RTL, every base cell, filler and tap kept (frozen base
  layers, nothing excepted), only the changed nets routed again.
- The speed grade at 135 MHz on the frozen RTL, on the base's footprint.
- The compact derivative in 79.99 % of the base's die, held by its locked
  limits.
- Hand-off views of all five, with timing models of the function and the
  scan shift mode at every corner, each from a session of its own, and the
  integration notes.

## Open

- The UHD derivative's global route leaves one gcell edge in a channel
  over the adjusted capacity (E2's mouth, by one vertical track, with free
  tracks under it), where its placement target asks for none; detailed
  routing ends clean. Trials B and E left one in W2 instead, and only the
  largest outline (trial A, 8 % more die) left none (run `uhd_outline`).
- The UHD derivative's strips in rows along the north and south edges,
  which might give a die about 10 % smaller, were not tried: they need a
  supply grid of their own.
- The UHD derivative's SRAM leads are at least 0.482 ns against each
  SRAM's capture registers' mean clock, but 0.424 ns against its earliest
  one (CD1); setup there is +0.530 ns at sign-off. Its cycle count within
  a line keeps 11 bits with 106 cycles of headroom at 3,840 pixels.
- The UHD derivative's first full sign-off (run `uhd_first`) failed only in
  the frozen check, whose configuration did not name the base's SRAM; the
  checks that read the bench ran again with the final bench patch (run
  `uhd_second`). Design review rows 48 to 53 came from its first synthesis
  and runs.

- The compact derivative's worst setup path (+0.501 ns) spends 1.04 ns in
  one `sg13g2_nand4_1` of the low-resolution difference on 64 fF; the
  driver sizing covers buffers and inverters only. Channel W1 is its
  fullest (390 nets across its mouth against 446 usable tracks), and its
  pix_clk skew is 0.406 ns at the slow corner (the base: 0.298 ns).
- The speed grade keeps its weak drivers (run record `drivers_1`), since
  it stays byte for byte as released: its worst path spends 0.97 ns in one
  `sg13g2_buf_1` on 199 fF. The base and the compact derivative size them.
- Design review rows 31 to 34 of the compact derivative came from its first
  runs, not from a review before its layout scripts were written.
- The spare plan was sized from the trial's need on the routed base of
  release 1.2, which shares the spare base's global placement; the trial
  ECO itself then ran on the spare base (runs `spare_1`, `eco_metal_1`).
  Its 11 fanout buffers are counted in the spare table of the
  specification but not in the need that the floorplan check matches.
- Design review rows 39 and 40 were reasoned from the database's and the
  scan stitch's rules, not shown by a failing run; rows 41 and 42 came from
  the first metal-only ECO runs.
- The base's pix_clk skew rose from 0.298 to 0.381 ns at the slow corner
  with the new tree (leaves of six, spare flops as sinks), and its mean
  insertion from 2.550 to 2.756 ns; a chip balances to the new models.
- The metal-only ECO's worst path, the 16-bit subtract into the step
  register, has +0.530 ns at sign-off and its least hold +0.169 ns, so no
  timing repair was needed; the ECO script rewires spare buffers for
  fanout only, and a later change that misses timing would need a repair
  by spare buffers and delay cells written first. Antennas were cured by
  the router's layer jumps (one jumper in run `eco_metal_1`); connecting a
  group's diode is not scripted.
- The smoother's clock enable stuck at 1 and line 1 counted as a smoothing
  line change no output in any run, in every form. Only the probes of the
  extra bench catch them, and an extra bench does not count at a release,
  where both survive in the four earlier forms (96.7 % and 95.0 % caught);
  in the UHD derivative's release run the first was set aside by rule and
  the second survived (100 % and 95.0 %). That they change no output is not
  proved.
- Sign-off's rtl check rests on 20,000 random cycles for about 350 of some
  19,600 compare points in each (226 of 19,680 in the UHD derivative; the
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
