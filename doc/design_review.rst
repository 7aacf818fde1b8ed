Design review
#############

Before design work the plan was worked through from the statement of work
and the plan alone, case by case: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each row is a fault that was shown with a concrete
failing case. The specification carries every fix. A second pass over the
plan found four more cases in the clock-domain crossings and the register
port, listed from row 10. The edge stop of the revision ``rccb_eco`` was
worked through the same way, rows 14 to 16 before its RTL and row 17 when
its layout was planned. The speed grade ``rccb_fast`` at 135 MHz, rows 18 to
25, was worked through from the timing of the base's flow rerun at the new
period (run ``fast_1``), before the grade's own layout scripts were
written. The compact derivative ``rccb_compact``: rows 26 to 30 come from
the review of its plan, before its layout; rows 31 to 34 from its first
runs (``compact_1`` to ``compact_3``) and the base's released layouts. The
spare cells of the base and the edge stop as a metal-only ECO: rows 35 to
38 come from the review of that plan, rows 39 and 40 from a review of the
spare step before its script was written (cases reasoned from the layout
database's and the scan stitch's rules, not shown by a run), and rows 41
and 42 from the first metal-only ECO runs (``eco_metal_1``). The UHD
derivative ``rccb_uhd``: rows 43 to 47 come from the review of its plan,
rows 48 to 50 from its first synthesis and a review of its RTL patch
before its layout scripts were written, and rows 51 to 53 from its first
layout runs (``uhd_outline``). The derivative's power recovery by clock
gating: rows 54 to 57 come from the review of its plan, before the RTL;
rows 58 to 62 from the gated RTL's unit benches, its first layouts and its equivalence jobs.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Output row 0 needs smoothed row -1, which with mirrored raw rows needs raw rows 1 and 2 before row 2 exists. At the bottom, smoothed row H/2 needs a raw row already overwritten. CR1 and CR2 would give the previous frame's data.
     - high
     - Low-resolution edge rule: guide row -1 is guide row 1, guide row H/2 is guide row H/2-2, smoothed row -1 is row 0 and row H/2 is row H/2-1. Lines 1 and H+3 write no CR row.
     - bench runs ``frames`` and ``workload`` (every pixel of the first and last rows, back-to-back frames with different content)
   * - 2
     - The shadow load sampled live fabric registers, so a write a few ns before the start-of-frame edge could be captured half old and half new, or metastable.
     - high
     - The pixel side requests at start of frame. The fabric side copies every setting into a transfer register in one hclk cycle and holds it until acknowledged. The shadow loads only from that copy.
     - bench run ``sofrace``
   * - 3
     - One-domain reset broke the toggle handshake. After a pixel reset the update was lost, and after a fabric reset alone the pixel side loaded defaults.
     - high
     - Each domain's reset is synchronized into the other. A side in reset makes the other hold its handshake state and load nothing. A pixel reset reloads the shadow at the next start of frame. A fabric reset leaves the shadow as it is.
     - bench runs ``pixreset`` and ``hreset``
   * - 4
     - An AHB-Lite transfer in the first cycle after hresetn rises was sampled while the register file was still in reset, so a write was lost or a read returned 0.
     - high
     - The address phase is captured by flops that hresetn releases directly, and the transfer waits until the register file's synchronized reset ends.
     - bench run ``hreset``
   * - 5
     - With KNEE = 16,383 a full-scale clear kept full chroma and the knee slope divided by zero.
     - high
     - A clear of 16,383 forces the chroma scale to zero whatever the knee. KNEE stores at most 16,382.
     - bench runs ``knee`` and ``regs``
   * - 6
     - The restructured loop equals the original form only if rounding is floor(v + 1/2). Rounding ties away from zero made about 0.8% of samples differ.
     - medium
     - Rounding is defined as adding 2^(F-1) and shifting right arithmetically. The reference model uses integers only.
     - loop unit bench (negative exact halves, w = 0 and w = 2^F) and every bench frame
   * - 7
     - The loop target asked both for a 6.5 ns budget and for 25% slack, which disagree.
     - medium
     - One criterion: at least 1.0 ns of setup slack on path group ``smooth_loop`` at placement, positive at sign-off in both revisions.
     - path group ``smooth_loop`` in every placement and sign-off timing report
   * - 8
     - Five SRAM strips and three 200 um channels take 1,556.7 um against a 1,550 um core.
     - medium
     - Channels are at most 197.8 um including halos.
     - floorplan check in CI
   * - 9
     - About 700 SRAM input pins need about 1.0 ns of hold at the slow corner, which the cell and area budgets left out.
     - medium
     - SRAM input registers stand with the read capture registers in a fenced strip at each SRAM's pin edge, and the routed design's hold ECO adds delay cells against the extracted wires.
     - hold at the slow and fast corners in sign-off timing, hold cell count in the run record (full pass ``full_4``: worst hold +0.067 ns, 181 hold buffers in the ECO)
   * - 10
     - A fabric reset that spans a start of frame delays the acknowledge to mid-frame, so the settings change inside the frame.
     - high
     - The shadow loads only if the acknowledge arrives within 24 pixel cycles of the start of frame. A later acknowledge completes the handshake without a load.
     - bench run ``lateack``
   * - 11
     - Software needs three writes to change the matrix. A start of frame between them makes a frame run on a matrix that was never programmed.
     - high
     - COMMIT register. The fabric side refreshes its copy at a request only when COMMIT is set, then clears it.
     - bench runs ``lateack`` and ``regs``
   * - 12
     - A fabric reset asserted while the pixel side loads its shadow resets the transfer register under the load.
     - high
     - The transfer registers of both directions have no reset and change only in their copy cycle.
     - settings crossing unit bench (reset asserted during the load), bench run ``hreset``
   * - 13
     - hreadyout held low in reset and after it stalls the whole AHB-Lite bus although this slave has no transfer.
     - medium
     - hreadyout is high in reset and when idle, and low only while a captured transfer to this slave waits for the synchronized reset.
     - register file unit bench, bench run ``hreset``
   * - 14
     - The guide step is known in the window stage, 13 cycles ahead of the weight. A flag that reaches the weight register one cycle early or late restarts the recursion at the neighbouring column, and row 0 or the last row would show it only at their steps.
     - high
     - The flag runs through 13 registers clocked with the smoother's column pipeline, and the specification names the column that restarts.
     - ECO bench run ``edge`` (steps at k = 1 and 2 on rows 0 and H/2-1), smoother unit bench of ``rccb_eco``
   * - 15
     - A 6-bit threshold taken in guide units covers only 63 of the guide's 32,766 levels, so any real edge would restart.
     - medium
     - The threshold counts in steps of 512 guide levels, which spreads its 64 values over the whole guide range.
     - ECO bench run ``edge`` (T = 0, 5 and 63, steps of 512 T and 512 T + 1)
   * - 16
     - EDGE written between two frames without COMMIT, or a fabric reset that clears it, would switch the stop inside a frame if EDGE reached the smoother directly.
     - high
     - EDGE crosses with the other settings, through the transfer register and the pixel shadow at a start of frame.
     - ECO bench run ``edge`` (enable switched through COMMIT, hresetn in mid-frame, late acknowledge)
   * - 17
     - The ECO adds 14 hclk registers, and the hclk tree's leaves were built to the cells' fanout limit of 8, so there is no free leaf place near the register file for most of them.
     - medium
     - Five take the free leaf places, and nine hang on tree nets of the same polarity one level above the leaves, with no new clock buffer. Hold and setup of these registers are checked at sign-off.
     - ``rccb_eco`` sign-off (clocks, slack), run record ``eco_1``
   * - 18
     - At 7.407 ns the SRAM read has no room for skew: clock to read data 6.50 ns at the slow corner, 6.83 ns with the 5 % derate, the capture register's setup 0.32 ns (scan flip-flop) and 0.3 ns uncertainty give 7.407 - 0.3 - 6.83 - 0.32 = -0.04 ns with the SRAM and its capture registers clocked together, before any wire. The base's tree joins each SRAM two levels above the leaf of most of its capture registers; on run ``fast_1`` that left CD2 0.19 ns ahead of its least-served capture register, and the read missed by 0.007 ns at sign-off.
     - high
     - Each SRAM joins the tree at the first net, walking up from that leaf through buffers and pairs of inverters, that arrives at least 0.55 ns before the mean clock of its capture registers, measured at the slow corner by the placement estimate once the tree is built, and that has a free place, so that at least 0.45 ns remain in the routed layout. With the lead L the read keeps about 0.95 L - 0.04 ns less the derate on the branches that the SRAM and the register do not share.
     - ``rccb_fast`` sign-off (slack); the clock tree report (each SRAM's lead over its capture and launch registers)
   * - 19
     - The lead comes off the SRAM's input paths: address, data and enables are launched on the leaf clock and captured L earlier.
     - low
     - None needed: on run ``fast_1`` the least setup slack into an SRAM was 5.37 ns with leads of about 0.35 ns, so a lead of 0.6 ns leaves over 5 ns. Hold into the SRAMs, the fast corner's worst class (+0.084 ns on ``fast_1``), gains L.
     - ``rccb_fast`` sign-off (slack, setup and hold at every corner)
   * - 20
     - The base's tree has repeaters every 151 um (the tree builder raised the 100 um asked), 32 to 38 levels and 2.52 to 2.59 ns of insertion delay. Two registers whose clocks part near the root, as an SRAM capture register in the west column and the low-resolution unit, lose 5 % each way on about 2.5 ns of branches, 0.25 ns.
     - medium
     - Repeaters every 300 um: on run ``fast_2`` the tree has 17 to 21 levels and 1.64 to 1.71 ns of insertion delay.
     - clock tree report (insertion per clock), ``rccb_fast`` sign-off (clocks, slack)
   * - 21
     - The base's leaves carry up to the cells' fanout limit of 8: its hclk tree has 37 leaves, 32 of them full, and 5 free places, where the edge stop ECO needed 14.
     - medium
     - Leaves of six loads at most (sink clusters of 6), also after the SRAMs join the tree, so each leaf keeps two places.
     - clock tree report (largest leaf load, free places per clock)
   * - 22
     - Port budgets and crossings at 7.407 ns: the pixel input keeps 7.407 - 3.5 - 0.3 = 3.607 ns, the pixel output 3.207 ns. The base's crossing bound of 8 ns is longer than the period, so a transfer copy could still change in the cycle before the acknowledge that loads it.
     - high
     - Every crossing and asynchronous input is bounded to 7.0 ns in both modes (the grade's limits); the AHB-Lite budgets are unchanged.
     - ``rccb_fast`` sign-off (sdc, constrained, exceptions, slack)
   * - 23
     - The smoothing loop's placement target of 1.0 ns cannot hold: the base's placement gave the loop 2.25 ns at 8.695 ns, which is 0.96 ns at 7.407 ns.
     - medium
     - The grade's placement target for the loop is 0.5 ns: the base lost 0.09 ns between placement and sign-off, so 0.5 ns leaves the loop over 0.4 ns at sign-off. Run ``fast_1`` placed it at 1.16 ns.
     - placement timing report (smooth_loop slack); ``rccb_fast`` sign-off (slack of the group smooth_loop at every corner)
   * - 24
     - The grade's insertion delay differs from the base's by about 0.9 ns. A chip tree balanced to the base's models would clock the grade's registers that much early against the chip's, which eats the ports' hold and setup budgets.
     - high
     - The grade's timing models are written from its own layout and carry its insertion delay per corner; the integration guide says that the chip balances to the grade it instantiates.
     - ``make views`` (``rccb_fast`` models, read back and compared across corners)
   * - 25
     - The flow's extraction reads slack better than sign-off, whose slow corner takes 1.12 times the wire capacitance: +1.074 against +0.674 ns on the base, about 0.4 ns on paths with long wires.
     - medium
     - Setup is repaired to a margin of 0.2 ns after the tree. On run ``fast_2`` the flow's extraction read +0.180 ns after the routed ECO and sign-off +0.169 ns, since the worst paths there have short wires; a setup repair in the routed ECO against the extraction scaled as sign-off scales it was kept in reserve and not needed.
     - ``rccb_fast`` sign-off (slack), run records ``fast_1`` and ``fast_2``
   * - 26
     - Channel E2 in equal channels: 393.66 um of channel height in three give 131.2 um each, 437 Metal3 and Metal5 tracks after the global router's 0.3 adjustment. E2 carries the CR0 and CR1 read and write words, addresses and controls and the 76 pixel outputs, about 356 wires, 81 % of them, beside two fenced capture strips; W2 about 282.
     - high
     - Unequal channels: W2 and E2 156.42 um (521 tracks, 68 % for 356 wires), W1 and E1 133.74 um, W3 and E3 102.06 um (one SRAM each). Logic is kept out of W2 and E2 between their capture strips in global placement, and moved logic goes to W1, E1, W3 and E3 only.
     - global route overflow per channel (``scripts/channel_report.py``, run records ``compact_1`` to ``compact_4``); ``rccb_compact`` sign-off (routing)
   * - 27
     - The limits cap the die area and the ratio but fix no outline, so each layout run could choose another, and the chip's floorplan with it.
     - medium
     - The outline is derived once on the row and site grid (360 rows, 4,561 sites, 2,249.76 x 1,421.28 um) and held in the configuration; the derivation is in the specification, section Compact derivative.
     - ``rccb_compact`` sign-off (goals die_area_um2 and die_aspect_ratio); floorplan check's compact target set (outline, SRAM slots)
   * - 28
     - The 104 south pins at the base's 6.0 um pitch span 618 um, against 620 um between the SRAM columns, and the base's floorplan check holds utilization to 50 to 60 %, where the compact starts at 68 %.
     - medium
     - South pitch 5.76 um (593.28 um). The floorplan check has a target set of the compact's own: SRAM slots, channel windows, utilization 70 to 77 % on the placed layout, die within the cap and the ratio window, the south pitch, and every pin on the base's edge in the base's order.
     - ``make compact-floorplan-check`` in the test command; ``floorplan-check-test`` (a compact case with each target broken)
   * - 29
     - Four sign-off runs side by side: three reached about 29 GB before DRC and about 40 GB at their peak, of the machine's 47 GB.
     - high
     - ``make signoff`` runs at most three at once: the compact derivative's run starts when the base's ends. The peak and the wall time of the first full run are in its run record.
     - run record ``full_8`` (memory sampled every 30 s)
   * - 30
     - Timing models of the scan shift mode written from the shift sign-off constraints carry no arc on ``scan_en``, which those constraints hold by case analysis, and named as today they would overwrite the function models.
     - medium
     - The shift models come from constraints of their own (constraints/models) that leave ``scan_en`` free and hold ``test_mode`` at 1 and both resets inactive; each model's library and file name carries its mode.
     - ``make views`` (read-back check of both modes at every corner); ``views-test`` (a shift model without ``scan_en`` arcs fails)
   * - 31
     - Legalization treats a placement density limit as a full blockage. With the limit over W2 and E2 kept, the tie cells, leaf clock buffers and scan enable buffers of the capture registers were pushed into the central area, each with a net back through the channel's mouth: 829 nets across E2's mouth against 521 tracks, and global route ended with 40,953 tracks of overflow (run ``compact_1``).
     - high
     - The limit is taken off after global placement, before legalization. Run ``compact_2``: 281 nets across E2's mouth, 13 gcell edges over the adjusted capacity in the whole die, all with free tracks.
     - global route (``make compact-global_route``); run records ``compact_1`` and ``compact_2``
   * - 32
     - Setup repair after the tree sizes weak drivers further down on paths that meet, and nothing upsizes them again: both released layouts' worst paths spend about 0.9 ns in one ``sg13g2_buf_1`` on about 200 fF (run record ``drivers_1``). The routed ECO's capacitance repair then buffers long nets with ``sg13g2_buf_1``: with the post-tree sizing alone, the ECO took setup from +1.109 to +0.095 ns (run ``compact_3``).
     - high
     - Every signal buffer and inverter above 0.4 ns of slew at the slow corner is sized up within its family after the tree and again in the routed ECO.
     - run records ``drivers_1``, ``compact_3`` and ``compact_4``; ``rccb_compact`` sign-off (slack)
   * - 33
     - Channel W1 is the fullest: logic placed in it serves LB0, LB1 and the window, and 390 nets cross its mouth against 446 tracks (87 %).
     - low
     - None needed: global route left 3 gcells of W1 over the adjusted capacity by 4 tracks, and detailed routing ends clean. Left as the first place to look in a later change.
     - ``rccb_compact`` sign-off (routing, drc)
   * - 34
     - The compact's pins stand elsewhere than the base's and its clock insertion differs, so a chip cannot take it into the base's place or balance its tree to the base's models.
     - medium
     - Its own views (abstract, pin and supply tables, timing models per mode and corner); the integration guide gives its outline, pin spans and insertion per corner.
     - ``make views`` (``rccb_compact``)
   * - 35
     - The edge compare (16-bit subtract, magnitude and compare in one cycle) stood at -1.477 ns at the slow corner on the all-layer ECO's patched layout before repair, and 91 buffers and 27 resized cells closed it. A metal-only ECO can size nothing, the spare buffers of the first plan were fewer than that repair used, and spread over spare groups the borrow chain changes group every bit or two: a trial would come out about 2 ns short, after the base layers are made.
     - high
     - The step is registered in the first stage of the 13-stage flag delay and its magnitude compared in the second, same function and latency, as a change of the edge stop's patch before the spare base is laid out. The spares are sized from a trial metal-only ECO on the spare base.
     - the trial ECO's run record (``eco_metal_1``: +0.818 ns into the step register and +4.123 ns into the compare's, slow corner, extracted, before any spare buffer); ``rccb_eco`` sign-off at ``u_smoother.edge_q``
   * - 36
     - One XOR2, one XNOR2 and one MUX2 in a uniform group: the compare's XOR-type gates twice over within 150 um would take most groups of the block in one spot, and the register file's and the shadow's hold muxes find one MUX2 a group, once and not twice.
     - high
     - Three kinds of group sized from the trial's mapping: register groups of one clock with three MUX2 for each pair of flops, arithmetic groups with twice the trial's gates of each master in each 80 um tile, generic groups on a grid; spare flops counted by clock.
     - the floorplan and scan target check (``--spares``: two spares of the master and clock within 150 um for every cell of the need); its bad-input cases
   * - 37
     - The speed grade's and the compact's configurations include the base's and source its floorplan and scan scripts, so spares created with the scan swap, or the driver sizing made a shared default, would reach ``rccb_fast`` and ``rccb_compact`` and their final DEFs would stop matching the released ones; spare buffers created at the floorplan would also meet global placement's buffer removal.
     - medium
     - A base-only step after global placement (``SPARE_CELLS``, cleared in the other two configurations); the driver sizing in the base's own tree script and its ECO variable, which the speed grade clears.
     - the clean ``make signoff`` record: final DEF checksums of ``rccb_fast`` and ``rccb_compact`` against release 1.2
   * - 38
     - The frozen placement and clock tree items match by instance name, and the crossing check knows a register by its instance or output net name, so spares that become EDGE's transfer copy would match none of the crossings listed for ``u_xfer.xfer_*``; the equivalence tool pairs registers by name too.
     - medium
     - Used spares keep their instance names; each used spare flop's output net takes its RTL register's name.
     - ``rccb_eco`` sign-off (crossings, frozen, equiv) and the ECO's equivalence run
   * - 39
     - The tree builder moves each sink's clock pin to its leaf net. A spare flop held out of repair as the spare gates are would refuse that connection, and one left off the clock net would be no sink and would need a new clock wire, which the frozen clock tree forbids.
     - medium
     - Spare flops go on their domain's clock net before the tree and stay free; only the spare gates, ties and diodes are held out of repair.
     - the base's tree stage; ``rccb_eco`` sign-off (frozen clock_tree)
   * - 40
     - A spare flop's data and reset pins are tied, but its scan output feeds the next flop of the chain, so a flop left out of the chains would be an unscanned register, and a used one moved into a chain would change the chains.
     - medium
     - Spare flops are stitched with the others by place before the tree; the ECO moves only their data and reset pins.
     - scan shift of the base's and the ECO's final netlists (every chain flushed, spare flops in them)
   * - 41
     - Registers of the patch feed one another (``edge_q[9]`` into ``edge_q[10]``): named in turn, a register's output net was created under its RTL name by a reader before the register itself took it, and the first ECO run stopped. Named with unescaped brackets, the nets were then written as bits of a bus (``\u_smoother.step_q [8]``), unlike the base's escaped names, and the scan trace of the final netlist could not follow them.
     - medium
     - Every register's output net is named first, with escaped brackets as the base's, then the inputs are connected.
     - ``make eco-patch``; scan shift of the ECO's final netlist
   * - 42
     - New loads on base nets already at the cells' fanout limit of 8: the first metal-only ECO left 11 pins over it (up to 13 loads on one net; ``u_xfer.load_q`` at 12 with the seven new hold muxes), which the electrical check failed at every corner.
     - medium
     - A base net over the limit hands its new loads, and where needed the base loads nearest the buffer, to a spare BUF_4 near them: 11 spare buffers.
     - ``rccb_eco`` sign-off (electrical, fanout); run record ``eco_metal_2``
   * - 43
     - Sign-off runs the kit's extra DRC rules in every normal run and leaves them out only at a release (run ``full_5``: 3,866 s of DRC with them, 1,693 s without), so a plan that counts on the released layouts never having met them, or that budgets the derivative's DRC time without them, is wrong.
     - medium
     - The derivative's DRC time is planned with the extra rules in; its first sign-off runs alone with ``patience = 2``.
     - the derivative's first sign-off record (DRC time); the clean ``make signoff`` records
   * - 44
     - Five strips of 336.46 um stand 1,682 um tall. At 54 % and 1.6:1 the core is about 1,915 um tall, which leaves about 230 um for a column's three channels, where the compact derivative needed about 392 um. Strips turned by 90 degrees make no vias between their Metal4 stripes and the base's Metal5 SRAM straps.
     - high
     - The outline is the smallest about 1.6:1 on which the columns route, found at global routing over five trials, at 50.2 % starting utilization; the turned arrangement was not taken.
     - global route overflow per channel (``scripts/channel_report.py``); run record ``uhd_outline``; sign-off routing and IR drop
   * - 45
     - ``tm_pairs`` is a 10-bit bus through the line timer, window, smoother, clear delay and recombination, so 3,840 pixels (1,920 pairs) wrap to 896; the stored width is 9 bits with a reset of 480 words, the clear delay's last address 9 bits and the low-resolution column counters 10 bits, too few for 1,920 columns. No build parameter reaches them.
     - high
     - An RTL patch applied to a copy widens every count (specification: UHD derivative, Widths); the base's files do not change.
     - unit benches of the patched copy with 3,840-pixel cases, each seen to fail with one old width put back; the derivative's bench at 3,840-pixel lines; the base's final DEFs byte for byte
   * - 46
     - The bench's probes bind to the 512x64 macro with a 9-bit address, so on the 1024x64 nothing binds; the model stores the width masked to a multiple of four, clamps at 1,920 and defaults to 1,920 (3,840 becomes 1,792); the register tests expect 1,920-based values. A plain extra read stage would leave the SRAM read a one-cycle path and move the latency constant.
     - high
     - A bench patch changes the model, the register tests and the probes (the model check file's generator needs no change: its cases are 64 to 68 pixels wide and the clamp lives in the model); the read keeps one cycle with a designed SRAM clock lead, so the latency constant stays 24.
     - the derivative's bench, mutants and coverage; its latency goals
   * - 47
     - Run ``full_9`` peaked at 41.2 of 47 GB with three sign-off runs and CI, DRC time follows the core area (about 1.7 times the base's), and CI took 12.8 of about 20 minutes.
     - medium
     - The derivative's first sign-off runs alone; ``make signoff`` runs it in a second wave beside the compact derivative; CI runs its bench and its flow through global placement with its floorplan check and equivalence.
     - the first sign-off's record (wall time, memory); the clean ``make signoff`` record; CI time in the README
   * - 48
     - The synthesis script read the 512x64's timing view by name, so the 1024x64's simulation model was taken as RTL and synthesis stopped on its behavioural core.
     - medium
     - Synthesis takes the form's SRAM from its make include.
     - ``make uhd-synth``
   * - 49
     - ``tm_cyc`` stays 11 bits. The largest value a unit compares it with is 1,941 at 3,840 pixels, 106 cycles under its ceiling, so a later change that moves a stage by more than that would need a wider count. The timer's 16-bit period counter is compared on its low 11 bits, so with a line period over 2,048 cycles those compares come round again after the line.
     - low
     - None needed: the enables they drive are low by then, as in the base. The margin is written in the specification.
     - the timer's unit bench with a 3,840-pixel frame at a 2,200-cycle period
   * - 50
     - The edge stop's patch touches the smoother's column width line, which the UHD patch changes, so ``eco/rtl.patch`` does not apply to the derivative's copy.
     - low
     - None needed: the derivative has no edge stop. A UHD form with it would need its own patch.
     - ``make uhd-src`` applies only the derivative's patches
   * - 51
     - Two trial flows started at once on the same patched copy: the copy rule starts by removing the old copy, so each removed the other's sources and one stopped.
     - low
     - Each trial builds its own copy in its own build folder (``UHD_BUILD_DIR``).
     - run record ``uhd_outline``
   * - 52
     - The channel report took the 512x64's height for every strip and gave W1 as 277 um on the derivative's layout.
     - low
     - The report and the floorplan check take the form's SRAM and its size.
     - run record ``uhd_outline``; the floorplan check's bad-input cases
   * - 53
     - With channel 2 at 117 um (trial C) E2 carried 362 nets across its mouth against 390 tracks, and 54 gcells overflowed by 76 tracks.
     - high
     - Channel 2 takes 132.26 um (73 % of its tracks used); channels 1 and 3 keep 98.24 and 75.60 um.
     - run record ``uhd_outline``; the derivative's sign-off (routing)
   * - 54
     - The SRAM clock lead step starts at the leaf net of an SRAM's capture registers and walks up through buffers and inverters only. With the capture registers behind a gate, every net it reaches lies below the gate: with one leaf level (about 0.2 ns) no net is 0.45 ns early and the step fails for all ten SRAMs, and with two levels it joins ``A_CLK`` to the gated clock, so the macro sees an edge only after a read and never makes one.
     - high
     - The step passes the capture registers' gate and joins only a net above it. The lead is still measured to the gated capture registers. With no gate on the path, as in the speed grade and the compact derivative, the step does what it did.
     - clock tree report (lead, mean and earliest, and whether each SRAM's clock lies below its capture gate) judged by the layout targets, with a bad-input case; the gate-level bench and equivalence of the final netlist; the released DEFs' checksums
   * - 55
     - Reads and writes of an SRAM alternate with different addresses: the clear delay reads word a and writes word a-5 in the next cycle, so an address register gated on writes would read at the previous write's address, 24 pixels to the left. A line buffer not written in a line would read one word all line.
     - high
     - Only the write data is gated on a write. The address register stays on the free-running clock.
     - lockstep run of the gated and the released RTL on every bench test; the derivative's bench
   * - 56
     - A workload line is 128 active cycles and 32 of blanking (20 %), the product's 1,920 and 32 (1.6 %). A budget that counts about 2 mW from gating the pipeline in the blanking keeps about 0.16 mW of it at the product's timing, so the goal could pass at the workload while the product gains about 8 %.
     - medium
     - The 7.1 mW is budgeted from savings within active lines (the SRAM banks at their real rates, the settings registers), and the power at the product's line timing is estimated from the per-instance report and given beside the workload's.
     - the power split of the sign-off run (``scripts/power_split.py``); specification section UHD power recovery; README
   * - 57
     - The window loads its first column a cycle before it shifts and mirrors the last column a cycle after its column valid falls, so a gate on either signal alone breaks the first or the last output pair of every line. The output register loads zeros in the cycle after its enable falls, so a gate on that enable alone holds the last pair while ``out_valid`` is low.
     - medium
     - The window is clocked on column valid or shift, the output register on enable or valid. Every enable is derived from the RTL bank by bank.
     - lockstep run, and its bad-input case with the window clocked on column valid alone (mismatch in 10 of 11 tests); the derivative's bench
   * - 58
     - A register with an asynchronous reset behind a gate takes the reset in a two-state simulator only at a clock edge when the reset is low from time zero with no falling edge. The register file's unit bench read zero for every setting after reset (16 mismatches at 101 ns).
     - medium
     - The gates of registers with a reset are also open while that reset is asserted. In silicon the reset acts as a level, so the extra edges change nothing.
     - unit benches of the register file and the settings transfer; lockstep tests ``pixreset`` and ``hreset``
   * - 59
     - Global placement treats a gated clock as a clock net, so it leaves each gate where its enable pulls it: the shadow gate stood 233 um from the centre of its registers in the first gated layout.
     - low
     - After global placement each gate is moved to the centre of its registers (at most 31.5 um from it after legalization).
     - clock tree report (each gate's distance from its registers)
   * - 60
     - The repair after the tree split the loads of ``hresetn`` and left four reset pins on the port net itself, which the electrical check's port buffer rule failed (run ``uhd_gated_2``).
     - medium
     - After the tree's repair, an input port that drives anything but buffers and inverters gets a buffer of its own.
     - the derivative's sign-off (electrical)
   * - 61
     - The probes of the locked bench follow every clock gate cell whose instance path holds ``u_smoother`` as the smoother's gate, so a gate added inside the smoother would fail their even-line check.
     - low
     - No new gate is placed in the smoother. The new gates' own probes are in a bench file of their own.
     - the derivative's extra benches
   * - 62
     - The capture gate's enable (``read_done_q``) is cleared by the pixel reset, so a read that completes in a cycle in which that reset is asserted is not captured, where release 1.4 captures it. The equivalence job of the SRAM wrapper against release 1.4's shows the difference with a memory model in place of the macro.
     - low
     - None: after a pixel reset the capture register holds a word of the abandoned frame in either form, and the frame that follows reads every word before it uses it. This rests on the lockstep tests, not on a proof for every reset timing.
     - lockstep tests ``pixreset`` and ``hreset``; the derivative's bench
