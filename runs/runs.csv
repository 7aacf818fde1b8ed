run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_1a,uncommitted,global placement,-0.035,-0.035,-0.711,0.0968,,2153738
place_1b,uncommitted,global placement,-0.188,-1.593,-0.683,0.1022,,2153069
place_1c,uncommitted,global placement,0.442,0.000,-0.682,0.1019,,2153415
place_1,uncommitted,global placement,0.292,0.000,-0.682,0.0555,,2152838
place_2,af4ee72,global placement,0.299,0.000,-0.685,0.0558,,2180989
place_3,88cdacd,global placement,0.626,0.000,-0.685,0.0559,,2180800
full_1,89c2a43,sign-off,1.109,0.000,0.082,0.0558,1040,2213508
full_2,8b9ed40,sign-off stopped in DRC,1.146,0.000,0.096,0.0559,,
full_3,5d944c6,sign-off,1.226,0.000,0.086,0.0559,0,2217091
place_4,3bfc1af,global placement,0.415,0.000,-0.717,0.0519,,2179762
full_4,3bfc1af,sign-off,0.674,0.000,0.067,0.0519,0,2216242
full_5,35ea11a,sign-off (clean checkout),0.674,0.000,0.067,0.0519,0,2216242
release_1,35ea11a,release sign-off (record row missing),0.674,0.000,0.067,0.0519,0,2216242
eco_1,790ede1,functional ECO sign-off trial,0.675,0.000,0.068,,0,2220780
full_6,5959eda,sign-off of rccb (clean checkout),0.674,0.000,0.067,0.0519,0,2216242
full_6_eco,5959eda,sign-off of rccb_eco (clean checkout),0.675,0.000,0.068,,0,2220771
release_2,5959eda,release sign-off of rccb,0.674,0.000,0.067,0.0519,0,2216242
release_eco_1,5959eda,release sign-off of rccb_eco,0.675,0.000,0.068,,0,2220771
fast_1,dc2818a,sign-off slack of rccb_fast (slack clocks electrical),-0.007,-0.009,0.084,,,2215754
fast_2,ebfd22e,sign-off slack of rccb_fast (slack clocks electrical),0.169,0.000,0.075,,,2203910
fast_full,ebfd22e,sign-off of rccb_fast (layout of fast_2; record written),0.169,0.000,0.075,,0,2203910
release_fast_1,d19f5c4,release sign-off of rccb_fast (development build),0.169,0.000,0.075,,0,2203910
full_7,d19f5c4,sign-off of rccb (clean checkout),0.674,0.000,0.067,,0,2216242
full_7_eco,d19f5c4,sign-off of rccb_eco (clean checkout),0.675,0.000,0.068,,0,2220771
full_7_fast,d19f5c4,sign-off of rccb_fast (clean checkout),0.169,0.000,0.075,,0,2203910
release_fast_2,d19f5c4,release sign-off of rccb_fast (clean checkout),0.169,0.000,0.075,,0,2203910
drivers_1,a5c389a,post-tree driver sizing of rccb_fast (placement estimate),0.196,0.000,0.101,,,2204784
compact_1,57a2474,global route of rccb_compact failed (middle channels blocked through legalization),0.614,0.000,0.077,40953,,
compact_2,57a2474,sign-off of rccb_compact (no record row yet),0.316,0.000,0.050,13,0,2203721
compact_3,uncommitted,flow of rccb_compact to the routed ECO (drivers sized after the tree),0.095,0.000,0.096,13,,
compact_4,5689608,sign-off of rccb_compact (drivers sized after the tree and in the ECO),0.499,0.000,0.049,13,0,2207508
compact_5,f9cc7f1,sign-off of rccb_compact (ECO hold margin 0.1 ns; record written),0.501,0.000,0.109,13,0,2212797
release_compact_1,f9cc7f1,release sign-off of rccb_compact (development build of compact_5),0.501,0.000,0.109,13,0,2212797
full_8,7194469,sign-off of rccb (clean checkout of all four),0.674,0.000,0.067,,0,2216242
full_8_eco,7194469,sign-off of rccb_eco (clean checkout of all four),0.675,0.000,0.068,,0,2220771
full_8_fast,7194469,sign-off of rccb_fast (clean checkout of all four),0.169,0.000,0.075,,0,2203910
full_8_compact,7194469,sign-off of rccb_compact (clean checkout of all four),0.501,0.000,0.109,13,0,2212797
release_compact_2,7194469,release sign-off of rccb_compact (clean checkout),0.501,0.000,0.109,13,0,2212797
spare_1,8bf340a,global route of rccb with spare cells,0.322,0.000,0.088,19,,2249321
spare_1,8bf340a,routed ECO of rccb with spare cells,0.802,0.000,0.098,,0,2254670
spare_base_1,8bf340a,sign-off of rccb with spare cells (record of release 1.2 not met),0.625,0.000,0.087,,0,2254670
spare_base_2,8bf340a,sign-off of rccb with spare cells (--record),0.625,0.000,0.087,,0,2254670
eco_metal_1,71a8fc3,sign-off of rccb_eco as a metal-only ECO (fanout failed),0.529,0.000,0.087,,0,2254670
eco_metal_2,9c70484,sign-off of rccb_eco as a metal-only ECO with spare fanout buffers (--record),0.530,0.000,0.087,,0,2254670
full_9,9af1909,sign-off of rccb with spare cells (clean checkout of all four),0.625,0.000,0.087,,0,2254670
full_9_eco,9af1909,sign-off of rccb_eco as a metal-only ECO (clean checkout of all four),0.530,0.000,0.087,,0,2254670
full_9_fast,9af1909,sign-off of rccb_fast (clean checkout of all four),0.169,0.000,0.075,,0,2203910
full_9_compact,9af1909,sign-off of rccb_compact (clean checkout of all four),0.501,0.000,0.109,13,0,2212797
release_3,9af1909,release sign-off of rccb with spare cells (clean checkout),0.625,0.000,0.087,,0,2254670
release_eco_2,9af1909,release sign-off of rccb_eco as a metal-only ECO (clean checkout),0.530,0.000,0.087,,0,2254670
uhd_outline_a,60c8944,global route of rccb_uhd trial A (channels 132/155/102 um; first patch's netlist),0.418,0.000,0.080,4,,3343015
uhd_outline_b,60c8944,detailed route of rccb_uhd trial B (channels 113/132/91 um),0.479,0.000,0.078,15,0,3344336
uhd_outline_c,60c8944,global route of rccb_uhd trial C (channels 98/117/76 um; first patch's netlist; E2 overflow),0.326,0.000,0.078,87,,3343440
uhd_outline_d,60c8944,detailed route of rccb_uhd trial D (channels 98/132/76 um; chosen),0.531,0.000,0.073,21,0,3343204
uhd_outline_e,60c8944,global route of rccb_uhd trial E (channels 98/136/76 um),0.315,0.000,0.087,19,,3346883
uhd_first,095e4ac,first sign-off of rccb_uhd (frozen check could not read the base's layout),0.530,0.000,0.101,21,0,3350657
uhd_second,da69e00,sign-off of rccb_uhd: lock design bench mutants coverage gatesim power frozen with the final bench,,,,,,
full_10,7c316f1,clean-checkout make signoff of all five: first wave passed; the UHD run had no output folder (stopped),,,,,,
full_11,df9dee8,sign-off of rccb with spare cells (clean checkout of all five),0.625,0.000,0.087,,0,2254670
full_11_eco,df9dee8,sign-off of rccb_eco as a metal-only ECO (clean checkout of all five),0.530,0.000,0.087,,0,2254670
full_11_fast,df9dee8,sign-off of rccb_fast (clean checkout of all five),0.169,0.000,0.075,,0,2203910
full_11_compact,df9dee8,sign-off of rccb_compact (clean checkout of all five),0.501,0.000,0.109,13,0,2212797
full_11_uhd,df9dee8,sign-off of rccb_uhd (clean checkout of all five),0.530,0.000,0.101,21,0,3350657
release_uhd_1,df9dee8,release sign-off of rccb_uhd (clean checkout),0.530,0.000,0.101,21,0,3350657
uhd_gated_1,e7840c4,first gated layout of rccb_uhd (power and timing checks only),0.386,0.000,0.117,,,
uhd_gated_2,31cab41,sign-off of the gated rccb_uhd with gates at their registers (port buffer and record failed),0.770,0.000,0.117,12,0,
uhd_gated_3,b7767c1,sign-off of the gated rccb_uhd with --record (gates' probes as a second extra bench),0.653,0.000,0.122,20,0,3350646
full_12,094e3bf,sign-off of rccb with spare cells (clean checkout of all five),0.625,0.000,0.087,,0,2254670
full_12_eco,094e3bf,sign-off of rccb_eco as a metal-only ECO (clean checkout of all five),0.530,0.000,0.087,,0,2254670
full_12_fast,094e3bf,sign-off of rccb_fast (clean checkout of all five),0.169,0.000,0.075,,0,2203910
full_12_compact,094e3bf,sign-off of rccb_compact (clean checkout of all five),0.501,0.000,0.109,13,0,2212797
full_12_uhd,094e3bf,sign-off of the clock-gated rccb_uhd (clean checkout of all five),0.653,0.000,0.122,20,0,3350646
release_uhd_2,094e3bf,release sign-off of the clock-gated rccb_uhd (clean checkout),0.653,0.000,0.122,20,0,3350646
full_13_fast,1ecedc1,sign-off timing of rccb_fast relaid out with the mended line timer (weak drivers kept),-0.145,-0.293,,,,
full_13_fast_sized,96e66e7,sign-off timing of rccb_fast with driver sizing after the tree and in the routed ECO,0.150,0.000,0.073,,,
full_14_eco,da55524,sign-off of rccb_eco on the spares of release 1.3's plan,-0.613,-1.237,,,,
full_15_base,a4c93e5,sign-off of rccb with the renewed spare plan (clean checkout of all five),0.647,0.000,0.091,,0,2251307
full_15_eco,a4c93e5,sign-off of rccb_eco on the renewed spares (clean checkout of all five),0.506,0.000,0.091,,0,2251307
full_15_fast,a4c93e5,sign-off of rccb_fast with driver sizing (clean checkout of all five),0.150,0.000,0.073,,0,2209103
full_15_compact,a4c93e5,sign-off of rccb_compact (clean checkout of all five; SRAM lead CR0 0.411 ns),0.516,0.000,0.112,,0,2214785
full_17_base,6c590f4,sign-off of rccb (clean checkout of all five),0.647,0.000,0.091,,0,2251307
full_17_eco,6c590f4,sign-off of rccb_eco (clean checkout of all five),0.506,0.000,0.091,,0,2251307
full_17_fast,6c590f4,sign-off of rccb_fast (clean checkout of all five),0.164,0.000,0.079,,0,2208758
full_17_compact,6c590f4,sign-off of rccb_compact (clean checkout of all five),0.196,0.000,0.112,11,0,2211592
full_17_uhd,6c590f4,sign-off of the clock-gated rccb_uhd (clean checkout of all five),0.699,0.000,0.126,19,0,3352473
release_17_rccb,6c590f4,release sign-off of rccb (clean checkout),0.647,0.000,0.091,,0,2251307
release_17_eco,6c590f4,release sign-off of rccb_eco (clean checkout),0.506,0.000,0.091,,0,2251307
release_17_fast,6c590f4,release sign-off of rccb_fast (clean checkout),0.164,0.000,0.079,,0,2208758
release_17_compact,6c590f4,release sign-off of rccb_compact (clean checkout),0.196,0.000,0.112,11,0,2211592
release_17_uhd,6c590f4,release sign-off of the clock-gated rccb_uhd (clean checkout),0.699,0.000,0.126,19,0,3352473
