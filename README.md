# RCCB color reconstruction engine

`rccb` turns the raw mosaic of an RCCB image sensor (red, two clear, blue in
each 2x2 quad) into full-resolution RGB for the tone mapping block of a
front-camera image processor. It takes two 14-bit pixels per cycle of
`pix_clk` and delivers two RGB pixels of 12 bits per color per cycle, five
line periods plus 24 cycles later. Settings arrive over a 32-bit AHB-Lite
register port on `hclk`. The block is one flat level in IHP SG13G2 with
about 32,000 standard cells and ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs
for 1,920-pixel lines, in four forms:

| Name | What it is | Pixel clock |
|---|---|---|
| `rccb` | the base, RTL frozen at commit `9add1c1` | 115 MHz (8.695 ns) |
| `rccb_eco` | the base with the edge stop, a functional ECO on its routed layout | 115 MHz |
| `rccb_fast` | the speed grade: the base's RTL on the base's outline, pins and supply straps | 135 MHz (7.407 ns) |
| `rccb_compact` | the compact derivative: the base's netlist in a die of 80 % of the base's, pins on the base's edges in the base's order | 115 MHz |

![Routed layout of the compact derivative: five SRAMs in each column at the west and east ends, the logic in the central area 620 um wide and in channels W1, E1, W3 and E3, pins at channels W2 and E2 and at the south edge](doc/images/routed_compact.png)

The picture is the routed layout of `rccb_compact` from run `full_8`
(`make compact-picture-final`, without the supply nets);
[doc/images/routed.png](doc/images/routed.png) is the base's and
[doc/images/routed_fast.png](doc/images/routed_fast.png) the speed grade's.

## Release 1.2

Release 1.2 stands on commit `7194469`. One `make signoff` from a clean
checkout of that commit, beside the locked limits and with an empty build
folder (run `full_8`, 71.5 minutes, at most 39.0 GB in use on the
machine), built all four and gave **SIGNOFF PASS** for each, with lock,
goals and record judged:

| Name | Sign-off | Configuration |
|---|---|---|
| `rccb` | SIGNOFF PASS | `signoff/rccb.toml` |
| `rccb_eco` | SIGNOFF PASS | `signoff/rccb_eco.toml` |
| `rccb_fast` | SIGNOFF PASS at 135 MHz | `signoff/rccb_fast.toml` |
| `rccb_compact` | SIGNOFF PASS in 3,197,539 um2 | `signoff/rccb_compact.toml` |

The final DEFs of `rccb`, `rccb_eco` and `rccb_fast` are byte for byte those
of run `full_7` (release 1.1), and their rows of `runs/signoff.csv` did not
move. `signoff run --release` passed on `rccb_compact` (run
`release_compact_2` on the clean build; `release_compact_1` on the same
layout in the development build), on `rccb_fast` at release 1.1 and on
`rccb` and `rccb_eco` at release 1.0, on the same layouts. `make views`
built the hand-off views of all four from the same build, with timing
models of the function and the scan shift mode at every corner. Run
records: [runs/full_8.rst](runs/full_8.rst), the derivative's attempts in
[runs/compact_1.rst](runs/compact_1.rst) to
[runs/compact_5.rst](runs/compact_5.rst), the weak drivers in
[runs/drivers_1.rst](runs/drivers_1.rst), the speed grade's in
[runs/fast_1.rst](runs/fast_1.rst) and [runs/fast_2.rst](runs/fast_2.rst),
the ECO's in [runs/eco_1.rst](runs/eco_1.rst), and the table of runs in
[runs/runs.csv](runs/runs.csv).

The base's outline was fixed at RTL freeze: 54 % starting utilization at
1.6:1 gives a die of 2,511.84 x 1,591.38 um, 3.997 mm2, which the locked
limits hold as goals. The speed grade keeps it, with the base's pins, pin
order and TopMetal1 supply straps (sign-off's frozen check against the
base's final layout). The compact derivative's outline, 2,249.76 x
1,421.28 um (360 rows by 4,561 sites, 79.99 % of the base's die, 1.583:1),
is derived in the specification, section Compact derivative; its ports and
the order of its pins along each edge are the base's (frozen check).

## Targets and results

Figures come from run `full_8` on commit `7194469`, unless a row names
another run. Those of `rccb` and `rccb_eco` repeat runs `full_7` (release
1.1, commit `d19f5c4`) and `full_6` (release 1.0, commit `5959eda`), those
of `rccb_fast` run `full_7`, and those of `rccb_compact` run `compact_5`. (est.) marks a figure that rests on an estimate
that the run notes: power from a simulation without cell delays; slow and
fast RC as the nominal extraction times 1.12 and 0.88, and at the fast
corner the SRAM's view characterized at -55 C for -40 C; IR drop with every
TopMetal1 pin as an ideal feed.

| Target | Limit | `rccb` | `rccb_eco` | `rccb_fast` | `rccb_compact` |
|---|---|---|---|---|---|
| pixel clock, slow corner | 8.695 ns; 7.407 ns for `rccb_fast` | 8.695 ns | 8.695 ns | 7.407 ns | 8.695 ns |
| standard cells (final; after synthesis) | at most 64,000 | 31,291; 32,084 | 31,545; 32,277 | 31,561; 32,168 | 31,291; 32,084 |
| SRAM area | at least 1,500,000 um2 | 1,501,024 um2 | the same | the same | the same |
| output pixels per cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| latency beyond five line periods | at most 64 cycles, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 | 24, spread 0 |
| testbench runs on RTL; on netlists | all pass | 15 of 15; 22 of 22 | 16 of 16; 24 of 24 | 15 of 15; 22 of 22 | 15 of 15; 22 of 22 |
| mutants caught, all and control, with the extra bench | 85 %, 70 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % |
| the same, design's bench alone (binds at a release) | 85 %, 70 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % | 96.7 %, 95.0 % |
| line and branch coverage | at least 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % |
| setup, function mode, slow / typical / fast (est.) | met | +0.674 / +2.789 / +3.549 ns | +0.675 / +2.782 / +3.548 ns | +0.169 / +1.958 / +2.527 ns | +0.501 / +2.876 / +3.629 ns |
| setup, shift mode, slow (est.) | met | +6.655 ns | +6.523 ns | +5.474 ns | +6.588 ns |
| hold, worst of every mode and corner (est.) | met; the grade and the derivative at least the base's +0.067 ns | +0.067 ns (fast) | +0.068 ns (fast) | +0.075 ns (fast) | +0.109 ns (fast) |
| `smooth_loop` setup, slow / typical / fast (est.) | positive | +2.156 / +4.605 / +5.983 ns | the same | +1.160 / +3.484 / +4.816 ns | +2.269 / +4.629 / +5.997 ns |
| `smooth_loop` slack at placement, slow | at least 1.0 ns; 0.5 ns for `rccb_fast` | +2.25 ns (run `place_4`) | layout of the base | +1.16 ns (run `fast_2`) | +2.32 ns (run `compact_2`) |
| crossings and reset inputs, maximum delay | at most 8.0 ns; 7.0 ns for `rccb_fast` | 8.0 ns | 8.0 ns | 7.0 ns | 8.0 ns |
| clock insertion, pix_clk, mean, slow / typical / fast (est.) | reported | 2.550 / 1.591 / 1.065 ns | 2.552 ns (slow) | 1.803 / 1.139 / 0.773 ns | 1.775 / 1.125 / 0.767 ns |
| clock insertion, hclk, mean, slow / typical / fast (est.) | reported | 0.635 / 0.428 / 0.316 ns | 0.649 / 0.436 / 0.321 ns | 0.594 / 0.384 / 0.269 ns | 0.574 / 0.372 / 0.259 ns |
| clock skew, pix_clk, slow / typical / fast (est.) | reported | 0.298 / 0.166 / 0.099 ns | 0.298 / 0.163 / 0.097 ns | 0.298 / 0.151 / 0.071 ns | 0.406 / 0.238 / 0.146 ns |
| clock skew, hclk, slow / typical / fast (est.) | reported | 0.015 / 0.015 / 0.016 ns | 0.164 / 0.107 / 0.075 ns | 0.018 / 0.021 / 0.022 ns | 0.011 / 0.011 / 0.011 ns |
| clock slew at register pins | at most 150 ps | 68 ps | 107 ps | 87 ps | 75 ps |
| SRAM clock lead over its capture registers, least of ten (slow) | at least 0.45 ns for `rccb_fast` and `rccb_compact` | | | 0.503 ns (LB0) | 0.471 ns (CR0) |
| loads on a clock leaf, largest; free leaf places, pix_clk and hclk | at most 6 for `rccb_fast` and `rccb_compact` | | | 6; 2,637 and 101 | 6; 3,569 and 101 |
| starting utilization | 54 %; reported for `rccb_fast`; 67 to 69 % for `rccb_compact` | 54.0 % | the base's floorplan | 54.0 % | 68.0 % |
| final utilization | reported | 59.1 % | 59.2 % | 58.7 % | 74.3 % |
| die area, aspect ratio (locked goals) | 3,997,000 to 3,997,600 um2, 1.55 to 1.65; at most 3,197,834 um2 for `rccb_compact` | 3,997,292 um2, 1.578 | the same | the same | 3,197,539 um2, 1.583 |
| nets across the mouth of channels W2 and E2, against usable tracks | reported for `rccb_compact` | | | | 258 and 343 of 521 (run `compact_5`) |
| global route, gcell edges over the adjusted capacity | reported for `rccb_compact` | | | | 13, all with free tracks (run `compact_2`) |
| ports, pins, pin order, outline, TopMetal1 against the base | unchanged for `rccb_fast`; ports and pin order for `rccb_compact` | | | unchanged (frozen check) | ports and pin order unchanged (frozen check) |
| instances moved by the ECO | at most 2 % | | 0 of 45,094 | | |
| power, workload (est.) | reported | 66.1 mW | 66.3 mW | 76.7 mW | 66.0 mW |
| static IR drop, fed at the TopMetal1 pins (est.) | at most 3 % | 0.04 % | 0.04 % | 0.05 % | 0.04 % |
| router violations, antenna, DRC, LVS | none | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean |
| final netlist against the RTL (equivalence tool) | equivalent | placed netlist EQUIVALENT | final EQUIVALENT | final EQUIVALENT | final EQUIVALENT |
| sign-off rtl check, points on random cycles | proved where it can | 350 of 19,597 | 355 of 19,699 | 341 of 19,597 | 350 of 19,597 |
| scan shift of the final netlist | every flop, intact | 5,549 flops, SCAN PASS | 5,583 flops, SCAN PASS | 5,549 flops, SCAN PASS | 5,549 flops, SCAN PASS |
| control outputs after reset, four states | known | known | known | known | known |

## Test command

    make test

It runs the unit benches and the sign-off command's bench, mutant and
coverage checks of both revisions, the base's flow through global placement
with its equivalence, early, floorplan, scan and reset checks, the speed
grade's and the compact derivative's flows through global placement with
their early and floorplan checks, the driver sizing's refusal test, and the
project's checks on bad inputs. `.ci/run` installs what these use and calls
`make test`; a run from an empty `build/` in a fresh clone with an empty
`HOME` took 9.5 minutes on commit `e5a30f1` alone, and 20.8 minutes on
commit `1c3abaf` beside a clean-checkout `make signoff`.
[doc/flow.rst](doc/flow.rst) lists every make target, `make signoff` and
`make views` among them.

## Tools the project needs

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs
  the design off. `signoff/rccb.toml`, `signoff/rccb_eco.toml`,
  `signoff/rccb_fast.toml` and `signoff/rccb_compact.toml` configure it and
  include the locked limits in `signoff/rccb.limits.toml`,
  `signoff/rccb_fast.limits.toml` and `signoff/rccb_compact.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in
  `$FLOW_HOME` and the IHP SG13G2 kit.
- Verilator (unit benches), Python 3 (floorplan check, scan trace, layout
  targets, model check file, ECO change list, pin table, channel report), Z3 (proofs of the
  nets that the ECO reuses), GNU patch, OpenROAD (layout pictures).

## Documents

- [Specification](doc/spec.rst): function, line schedule, SRAM use,
  crossings, resets, timing budgets, floorplan, the edge stop of `rccb_eco`,
  the speed grade and the compact derivative's outline, channels and tree.
- [Interface](doc/interface.rst): ports, registers and the outcome where
  requests meet.
- [Integration](doc/integration.rst): hand-off views with the models of
  both modes, pins, supplies, clocks, port budgets, swapping grades, the
  compact derivative's place in a chip, programming and test.
- [Design review](doc/design_review.rst): failing cases, fixes and the
  tests that cover them.
- [Build, checks and sign-off](doc/flow.rst): what each make target does.
- [Runs](runs/): `runs/runs.csv`, a record of each run that decided
  something, and `runs/signoff.csv`, the figures that the record check
  compares.

## Closed

- Specification, interface and design review for all four, the speed
  grade's budgets at 7.407 ns and the compact derivative's outline and
  channels among them.
- RTL of every unit, frozen; the edge stop as a patch; reference model,
  second implementation, testbench, extra bench of probes and unit benches.
- `rccb`, `rccb_eco`, `rccb_fast` and `rccb_compact` signed off from one
  clean-checkout `make signoff` (run `full_8`), with at most three sign-off
  runs at once; the release bars passed on `rccb_compact` there, on
  `rccb_fast` at release 1.1 and on the base and the ECO at release 1.0, on
  the same layouts.
- The ECO: changed cones copied into the routed base, proved equal to the
  patched RTL, no base instance moved, the base's ports, pins, outline and
  clock tree kept.
- The speed grade at 135 MHz on the frozen RTL, on the base's footprint.
- The compact derivative in 79.99 % of the base's die: unequal channels
  that route with no overflow, the speed grade's kind of tree with SRAM
  leads of 0.47 to 0.57 ns and leaves of at most six loads, weak drivers
  sized after the tree and in the routed ECO, hold +0.109 ns, the base's
  ports and pin order kept.
- Hand-off views of all four, with timing models of the function and the
  scan shift mode at every corner, and the integration notes.

## Open

- The compact derivative's worst setup path (+0.501 ns) spends 1.04 ns in
  one `sg13g2_nand4_1` of the low-resolution difference on 64 fF; the
  driver sizing covers buffers and inverters only. Channel W1 is its
  fullest (390 nets across its mouth against 446 usable tracks), and its
  pix_clk skew is 0.406 ns at the slow corner (the base: 0.298 ns).
- The released layouts of `rccb`, `rccb_eco` and `rccb_fast` keep their
  weak drivers (run record `drivers_1`), since they stay byte for byte as
  released: the speed grade's worst path spends 0.97 ns in one
  `sg13g2_buf_1` on 199 fF, and the base's in two drive-1 buffers of the
  routed ECO's capacitance repair. The sizing is in the compact
  derivative's flow only.
- Design review rows 31 to 34 of the compact derivative came from its first
  runs, not from a review before its layout scripts were written.
- Nine of the 14 new hclk registers of the ECO hang on two hclk tree nets
  one level above the leaves, because the base's hclk leaves had only five
  free places; the requirement of a leaf net is met for 25 of the 34 new
  registers. Their timing and the clock checks pass; the hclk skew rose
  from 0.015 to 0.164 ns at the slow corner. The speed grade and the
  compact derivative leave 101 free hclk leaf places each.
- The smoother's clock enable stuck at 1 and line 1 counted as a smoothing
  line change no output in any run. Only the probes of the extra bench
  catch them, and an extra bench does not count at a release, where both
  survive in every form (96.7 % and 95.0 % caught). That they change no
  output is not proved.
- Sign-off's rtl check rests on 20,000 random cycles for about 350 of some
  19,600 compare points in each (the clear interpolator's divider output);
  the equivalence tool proves the base's placed netlist and the final
  netlists of the ECO, the speed grade and the compact derivative.
- Estimates, as the run notes say: power, slow and fast RC, the SRAM's fast
  view (-55 C), IR drop with ideal feeds. DRC density rules were not run (no
  metal fill), and a release run leaves out the kit's extra DRC rules.
- Cell counts by unit lie over the plan's budgets in the back end (matrix
  4,899, recombination 6,437); the total stays near the estimate.
- The hand-off timing models carry no derate and leave out exceptions
  between the two clocks; the shift models assume `test_mode` and both
  resets held at 1.
