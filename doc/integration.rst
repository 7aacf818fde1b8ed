RCCB engine integration
#######################

The engine is delivered as one hard block, ``rccb``, in IHP SG13G2. Its
outline is 2,511.84 x 1,591.38 um with the origin at the lower left corner.
Signal pins lie on the west, south and east edges on Metal2 and Metal3, and
the supplies are TopMetal1 straps across the core. The block uses Metal1 to
TopMetal1 and leaves TopMetal2 to the chip.

There are two revisions, a speed grade and two derivatives. The base
revision ``rccb`` is the signed-off block at 115 MHz; from release 1.3 it
carries spare cells (section Spare cells and later metal changes below).
The revision ``rccb_eco`` adds the edge stop to the chroma smoother through
metal and via shapes alone, on the base's cells. The speed grade
``rccb_fast`` is the base's function on the base's outline, pins and supply
straps with the pixel clock at 135 MHz (section Speed grade below). The
compact derivative ``rccb_compact`` is the base's netlist at 115 MHz in a
die of 80 % of the base's, with its own outline, pin places and straps
(section Compact derivative below). The UHD derivative ``rccb_uhd`` is the
engine for lines of up to 3,840 pixels, with ten 1024x64 SRAMs, in a die of
its own (section UHD derivative below). All five have the ports of the
*RCCB engine interface*, and in each the module, the abstract macro and the
timing model cell are named ``rccb``. Each one's views are written from its
own final layout, so its own pin table, abstract and models are the ones to
use.

Views
=====

``make views-base`` writes the views of ``rccb``, ``make views-eco`` those
of ``rccb_eco``, ``make views-fast`` those of ``rccb_fast`` and ``make
views-compact`` those of the compact derivative ``rccb_compact``, which has the
base's netlist and constraints. ``make views`` writes all four. Each one's
views are placed in ``build/views/REVISION/``, which is not kept under
version control, and take about a minute and a half. The ECO views are made
from ``build/eco/flow/`` (``final.def``, ``final.v``, ``final.gds`` and
``results/ihp-sg13g2/rccb/eco/6_final.odb``), the speed grade's from
``build/fast/flow/`` and the compact derivative's from ``build/compact/flow/``
(``results/ihp-sg13g2/rccb/base/`` for the database of either). Each target
fails while its layout is missing. The speed grade's constraint views come
from its own modes' constraints, at its own period.

.. list-table::
   :header-rows: 1

   * - View
     - File in the revision's folder
     - Source
   * - layout
     - ``REVISION.gds``
     - copy of the final GDS, with the SRAMs' layout merged
   * - abstract
     - ``REVISION.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - netlist
     - ``REVISION.v``
     - final netlist with scan chains, without fill cells
   * - timing models
     - ``lib/REVISION_MODE_CORNER.lib``
     - ``write_timing_model`` for each mode at each corner, in a session of
       its own
   * - parasitics
     - ``spef/REVISION_CORNER.spef``
     - extraction of the final layout
   * - constraints
     - ``sdc/REVISION_func.sdc``, ``sdc/REVISION_shift.sdc``
     - the sign-off constraints of each mode, read on the final layout and
       written out flat
   * - pin order
     - ``REVISION_pins.csv``
     - signal pins from the final DEF (pin, direction, edge, layer, x and y
       of the pin centre in um), counter-clockwise from the top of the west
       edge
   * - supply pins
     - ``REVISION_supply.csv``
     - every supply pin shape from the final DEF
   * - scan chains
     - ``REVISION_scan_chains.txt``
     - chain lengths traced in the final netlist
   * - read-back results
     - ``clock_to_output_func.csv``, ``clock_to_output_shift.csv``
     - clock-to-output of five outputs (func) and four outputs (shift) at
       each corner, timed through the models

Each timing model session reads only its corner's cell and SRAM Liberty,
that corner's SPEF and the flat constraints of its mode without their
``set_driving_cell`` lines. A driving cell there would be counted into every
arc of the model. The models carry no derate, so the chip's derates apply
to their arcs as to any cell. Each library is named like its file, after the
revision, the mode and the corner (``rccb_func_slow_1p08V_125C``,
``rccb_eco_shift_fast_1p32V_m40C``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM view
     - Wire capacitance
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - 1.12 times nominal
   * - ``typ_1p20V_25C``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - 0.88 times nominal

The chip times its function mode with the func models and its scan shift
with the shift models. The func models are written from the sign-off func
constraints. The shift models are written from constraints of their own
(``constraints/models/rccb_shift.sdc``, and ``rccb_fast_shift.sdc`` there
for the speed grade), which are the sign-off shift mode with ``scan_en``
left free. Both clocks run at 40 ns and every port is a
quarter period from its clock, as in the section Port budgets. The models
therefore carry the setup and hold arcs of ``scan_en`` against both clocks
as well as the arcs of every ``scan_in`` and ``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held constant
     - Ports without arcs
   * - func
     - ``scan_en`` and ``test_mode`` at 0
     - ``scan_en``, ``test_mode``
   * - shift
     - ``test_mode``, ``pix_rst_n`` and ``hresetn`` at 1
     - ``test_mode``, ``pix_rst_n``, ``hresetn``, ``ahb_hreadyout``

``test_mode`` at 1 opens every clock gate and takes the resets past their
synchronizers, and the resets are held inactive, as the tester holds them
while it shifts. ``ahb_hreadyout`` is then constant at 1. In both modes
the constant outputs ``ahb_hrdata[15]`` and ``ahb_hresp`` and the inputs
that the block ignores (``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hsize``, ``ahb_hwdata[15]``) have no arcs either.

Checks
------

The target fails if any view is missing or empty. The three models of each
mode are read back in a fresh session, where each must hold the cell
``rccb`` with the same signal pins as the abstract. The func models must
carry the arcs of the pixel and register ports, and the shift models an arc
on ``scan_en`` and on every ``scan_in`` and ``scan_out`` port. The models
are then instantiated in a wrapper and timed with the clocks propagated,
from the block's clock pin to each output of the table below at no outside
load. Each output's late clock-to-output must fall from the slow to the
typical to the fast corner, which shows that each corner's model carries its
own delays. ``make views-test`` shows these checks failing on an empty
abstract, on a fast func model that is a copy of the slow one, on a func
model cut short and on a slow shift model written from the sign-off shift
constraints, which hold ``scan_en``. It also shows the pin table and SPEF
scripts failing on bad inputs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Outputs timed
   * - func
     - out_valid, out_r0[0], out_b1[11] (pix_clk), ahb_hrdata[0], ahb_hreadyout (hclk)
   * - shift
     - scan_out[0], scan_out[7], out_valid (pix_clk), scan_out[8] (hclk)

The base revision's func models of run ``full_6`` (release 1.0) gave these
times (late and early, in ns). Each release's layout has its own tree
(release 1.6: run ``full_17``), so the models that ``make views`` writes for
the release are the ones to use; the table shows the kind of figure they
hold. In ``rccb_eco`` the pixel outputs are within 4 ps of them, and
``ahb_hrdata[0]`` is 0.60 ns later at the slow corner (4.079 ns), because the
read multiplexer has one more register.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Slow
     - Typical
     - Fast
   * - out_valid
     - pix_clk
     - 3.229, 3.212
     - 1.970, 1.962
     - 1.284, 1.280
   * - out_r0[0]
     - pix_clk
     - 3.676, 3.592
     - 2.222, 2.164
     - 1.419, 1.391
   * - out_b1[11]
     - pix_clk
     - 3.142, 3.126
     - 1.917, 1.908
     - 1.248, 1.243
   * - ahb_hrdata[0]
     - hclk
     - 3.475, 1.331
     - 2.071, 0.833
     - 1.324, 0.559
   * - ahb_hreadyout
     - hclk
     - 2.949, 1.352
     - 1.828, 0.849
     - 1.182, 0.566

The speed grade's func models, written from the layout of sign-off run
``fast_full``, gave these times (late and early, in ns); release 1.6's
layout differs, and its own models are the ones to use:

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Slow
     - Typical
     - Fast
   * - out_valid
     - pix_clk
     - 2.432, 2.410
     - 1.493, 1.482
     - 0.974, 0.969
   * - out_r0[0]
     - pix_clk
     - 2.616, 2.567
     - 1.588, 1.554
     - 1.022, 1.006
   * - out_b1[11]
     - pix_clk
     - 2.708, 2.640
     - 1.644, 1.596
     - 1.056, 1.034
   * - ahb_hrdata[0]
     - hclk
     - 3.611, 1.337
     - 2.126, 0.823
     - 1.335, 0.537
   * - ahb_hreadyout
     - hclk
     - 2.478, 1.425
     - 1.527, 0.881
     - 0.981, 0.573

The base revision's shift models, written from the same layout as its func
models, gave these times (late and early, in ns). out_valid comes out as
through the func models.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Slow
     - Typical
     - Fast
   * - scan_out[0]
     - pix_clk
     - 3.627, 3.486
     - 2.201, 2.112
     - 1.411, 1.365
   * - scan_out[7]
     - pix_clk
     - 4.820, 4.497
     - 2.900, 2.687
     - 1.828, 1.717
   * - scan_out[8]
     - hclk
     - 1.614, 1.490
     - 0.995, 0.911
     - 0.648, 0.603

In ``rccb_eco`` they are within 34 ps of these. In ``rccb_fast`` the late
times at the slow corner are 2.300 ns (scan_out[0]), 4.006 ns (scan_out[7])
and 1.652 ns (scan_out[8]).

The times include the block's clock tree, which the models carry inside
their arcs, so the models are timed with propagated clocks. With an ideal
clock the timer takes the tree delay off again, 2.7 ns of pix_clk at the
slow corner.

Physical integration
====================

Signal pins
-----------

Every signal pin is a 0.2 um wide shape reaching 0.72 um into the block from
the die edge. The pin table gives each one's place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - west
     - Metal3
     - pix_clk, pix_rst_n, in_valid, in_sof, in_sol, in_eol, in_pix0, in_pix1 (34)
     - y 627.48 to 766.08
     - 4.20
   * - south
     - Metal2
     - scan_in, scan_en, test_mode, scan_out, hclk, hresetn and the AHB-Lite port (104)
     - x 946.56 to 1,564.80
     - 6.0, as 5.76 and 6.24 on the track grid
   * - east
     - Metal3
     - out_valid, out_sof, out_sol, out_eol and the six color outputs (76)
     - y 633.78 to 759.78
     - 1.68

The abstract closes Metal1 to TopMetal1 over the whole outline, pins aside,
so the chip may route across the block on TopMetal2 only. Each signal pin
carries its antenna areas in the abstract.

Supplies
--------

The block's supply pins are its TopMetal1 straps, 4.0 um wide and running
north to south over the height of the core, from about y = 29.6 to
1,561.4 um. VDD has 49 straps centred at x = 35.24 + 50 n um and VSS 49
straps at x = 60.24 + 50 n um, for n = 0 to 48, so the nets alternate every
25 um. Below them, Metal5 straps
and Metal1 rails feed the cells, and Metal5 straps over each SRAM reach its
VDD!, VDDARRAY! and VSS! pins.

TopMetal2 is left to the chip. The chip's grid crosses the block on
TopMetal2 and joins the straps by TopVia2, with no TopMetal1 of its own over
the block. In sign-off (run ``full_6``) the static IR drop inside the block was 0.50 mV
(0.04 %) with every TopMetal1 pin shape held at the supply, so a chip grid that reaches
every strap keeps the block's share of the drop at that level.

Fill
----

The rows are closed with filler cells, without decap cells. The layout has no
metal or active fill, and the PDK's density rules were not run on the block,
so fill and the density check are left to the chip.

Clocks and resets
=================

The two clocks are asynchronous to each other. The block bounds every path
between them inside (8 ns maximum delay, no hold check), and no port is
timed against both, so the chip declares them asynchronous at the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Mean insertion delay, slow / typical / fast
   * - pix_clk
     - pix_clk
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - 2.628 / 1.679 / 1.161 ns
   * - hclk
     - hclk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.684 / 0.445 / 0.316 ns

The insertion delays are the mean clock arrivals at the block's registers in
the sign-off run ``full_17`` of the base of release 1.6; release 1.5's base
had 2.756 / 1.762 / 1.222 ns for pix_clk and 0.627 / 0.429 / 0.321 ns for
hclk, so a chip balances to the new models. In ``rccb_eco`` the mean
arrivals are within 5 ps of the base's (2.629 / 1.680 / 1.161 ns and 0.688
/ 0.447 / 0.317 ns), since its 49 new registers are spare flops already on
the tree. The chip's clock tree allows for them where the block's ports
meet chip registers.

The speed grade's tree is shallower (section Speed grade): its mean
insertion delays in run ``full_17`` are 1.891 / 1.197 / 0.816 ns for
pix_clk and 0.591 / 0.384 / 0.271 ns for hclk, so a chip tree balanced to
the base would clock the grade's registers about 0.74 ns early at the slow
corner. The chip balances to the grade that it instantiates, from that
grade's own timing models.

``pix_rst_n`` and ``hresetn`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, and each domain's synchronized reset is synchronized again into the
other domain. ``pix_rst_n`` may therefore come from any source. The flops
that capture the AHB-Lite address phase take ``hresetn`` without a
synchronizer, so the chip releases ``hresetn`` in step with ``hclk``, as
AHB-Lite asks. What a reset of one domain alone clears and keeps, the count
of completed frames included, is the table in *RCCB color reconstruction
engine specification*, Resets.

After a fabric reset alone, STATUS reads zero until the next frame completes or
the next error. An AHB-Lite transfer in the first cycle after hresetn rises
completes with wait states on ahb_hreadyout rather than being lost.

Port budgets
============

The budgets are set in the block's constraints of each mode and are
repeated flat in the constraint views. Every delay counts from the mean
arrival of its clock at the block's registers, which the flat constraints
name as a reference register pin, and not from the clock port. The inputs
are driven by ``sg13g2_buf_4`` and each output carries 20 fF in the
constraints. The specification's section Clocking gives what each delay
leaves for the paths inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
   * - in_valid, in_sof, in_sol, in_eol, in_pix0, in_pix1
     - pix_clk
     - 3.5 / 0.0
     -
   * - out_valid, out_sof, out_sol, out_eol, out_r0, out_g0, out_b0, out_r1, out_g1, out_b1
     - pix_clk
     -
     - 3.9 / 0.0
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hready, ahb_hwdata
     - hclk
     - 9.0 / 0.0
     -
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp
     - hclk
     -
     - 10.0 / 0.0
   * - scan_in[0] to scan_in[7], scan_en, test_mode
     - pix_clk
     - 2.174 / 0.0
     -
   * - scan_out[0] to scan_out[7]
     - pix_clk
     -
     - 2.174 / 0.0
   * - scan_in[8]
     - hclk
     - 5.0 / 0.0
     -
   * - scan_out[8]
     - hclk
     -
     - 5.0 / 0.0
   * - pix_rst_n, hresetn
     - pix_clk, hclk
     - 0.0, then at most 8 ns to the block's flops, no hold check
     -

The scan ports take a quarter of their clock's period in either mode. In
shift mode the pixel ports, scan_en, test_mode and chains 0 to 7 are timed
against pix_clk, and the register port and chain 8 against hclk, all with
10 ns, a quarter of the 40 ns period. ahb_hrdata[15] and ahb_hresp are
constant and have no arcs in the models.

The models give each input's capacitance with its wire inside the block.
At the slow corner in_valid, in_sof, in_sol and in_eol present about 0.2 pF
and test_mode 0.15 pF, while most other inputs present 0.01 to 0.04 pF.

Speed grade
===========

``rccb_fast`` takes the base's place in the chip without change to the
floorplan or the power grid. Its outline, signal pins (layer, shape, place
and order) and TopMetal1 supply straps are those of ``rccb``: the floorplan
check compares every pin with the base's layout, sign-off's frozen check
compares ports, pins, pin order, outline and the TopMetal1 shapes with the
base's final layout, and the pin and supply tables of the two grades' views
are equal file for file.

What the chip changes when it swaps one grade for the other:

* the abstract, netlist, GDS, timing models and parasitics, each from the
  grade's own views;
* the pixel clock: 7.407 ns in function mode for ``rccb_fast``; hclk stays at
  20 ns and both clocks at 40 ns in scan shift;
* the clock tree's balance, to the grade's own insertion delay (section
  Clocks and resets);
* the bound on paths between the two clocks: ``rccb_fast`` bounds every
  crossing and every path from ``pix_rst_n`` and ``hresetn`` to 7.0 ns, below
  its pixel period.

The port delays are the same in ns: pixel input 3.5 ns, pixel output 3.9 ns,
AHB-Lite 9 ns in and 10 ns out. At 7.407 ns they leave 3.607 ns inside the
block for the pixel inputs and 3.207 ns for the outputs (specification,
section Speed grade). Latency stays ``5 P + 24`` cycles, shorter in time by
the ratio of the periods.

Compact derivative
==================

``rccb_compact`` is the base's function, netlist, clocks, constraints and
port budgets in a smaller die, for a chip with less room for the engine.
It has the ports of the *RCCB engine interface* and its pins stand on the
base's edges in the base's order along each edge, but the outline, the pin
places and the supply straps are its own, so it takes a place of its own in
the chip's floorplan and grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rccb``
     - ``rccb_compact``
   * - outline
     - 2,511.84 x 1,591.38 um, 3.997 mm2
     - 2,249.76 x 1,421.28 um, 3.198 mm2
   * - core, from (30.24, 30.24)
     - 2,451.36 x 1,530.90 um
     - 2,189.28 x 1,360.80 um
   * - west pins, Metal3 (34)
     - y 627.48 to 766.08, 4.20 um pitch
     - y 543.06 to 653.94, 3.36 um pitch
   * - south pins, Metal2 (104)
     - x 946.56 to 1,564.80, about 6.0 um pitch
     - x 828.00 to 1,421.28, 5.76 um pitch
   * - east pins, Metal3 (76)
     - y 633.78 to 759.78, 1.68 um pitch
     - y 551.04 to 645.54, 1.26 um pitch
   * - TopMetal1 supply straps, 4.0 um wide
     - 49 VDD at x = 35.24 + 50 n, 49 VSS at x = 60.24 + 50 n
     - 44 VDD at x = 35.24 + 50 n, 44 VSS at x = 60.24 + 50 n (n = 0 to 43), y 30 to 1,391 um

The west and east pins face channels W2 and E2, the south pins the span
between the SRAM columns (x 814.72 to 1,434.72 um). The pin and supply
tables of its views give each shape. As for the base, the abstract closes
Metal1 to TopMetal1 over the whole outline, pins aside, and TopMetal2 is
left to the chip, which joins the straps by TopVia2.

What the chip takes from the compact's own views: the abstract, netlist,
GDS, timing models of both modes at each corner and parasitics. The clocks,
port delays, crossing bound and latency are the base's. The chip's clock
tree balances to the compact's insertion delay, which differs from the
base's:

.. list-table::
   :header-rows: 1

   * - Clock
     - ``rccb``
     - ``rccb_compact``
   * - pix_clk
     - 2.628 / 1.679 / 1.161 ns
     - 1.889 / 1.185 / 0.799 ns
   * - hclk
     - 0.684 / 0.445 / 0.316 ns
     - 0.594 / 0.387 / 0.273 ns

These are the mean clock arrivals at the block's registers, slow / typical
/ fast, from sign-off run ``full_17``; the port budgets of section Port
budgets count from them.

Every SRAM is clocked ahead of its capture registers by 0.58 to 0.71 ns at
the slow corner (*RCCB color reconstruction engine specification*, section
Compact derivative; run ``full_17``). Every clock leaf keeps at least two of
its eight places free, 1,830 places on the pix_clk leaves and 101 on the
hclk leaves in all.

UHD derivative
==============

``rccb_uhd`` serves a sensor with lines of up to 3,840 pixels (3840 x 2160
at up to 27 frames per second). Its function, clocks, constraints, port
budgets and latency rule are the base's, and so are its ports and the order
of its pins along each edge; its SRAMs, outline, pin places and supply
straps are its own, so it takes a place of its own in the chip's floorplan
and grid. Its LINE_WIDTH register takes 64 to 3,840 and resets to 3,840
(*RCCB engine interface*, section UHD derivative), so software written for
the base must not rely on bit 11 being ignored.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rccb``
     - ``rccb_uhd``
   * - outline
     - 2,511.84 x 1,591.38 um, 3.997 mm2
     - 3,213.60 x 2,060.10 um, 6.620 mm2
   * - core, from (30.24, 30.24)
     - 2,451.36 x 1,530.90 um
     - 3,153.12 x 1,999.62 um
   * - west pins, Metal3 (34)
     - y 627.48 to 766.08, 4.20 um pitch
     - y 800.10 to 897.12, 2.94 um pitch
   * - south pins, Metal2 (104)
     - x 946.56 to 1,564.80, about 6.0 um pitch
     - x 1,297.44 to 1,915.68, about 6.0 um pitch
   * - east pins, Metal3 (76)
     - y 633.78 to 759.78, 1.68 um pitch
     - y 801.36 to 895.86, 1.26 um pitch
   * - TopMetal1 supply straps, 4.0 um wide
     - 49 VDD at x = 35.24 + 50 n, 49 VSS at x = 60.24 + 50 n
     - 63 VDD at x = 35.24 + 50 n, 63 VSS at x = 60.24 + 50 n (n = 0 to 62), y 30 to 2,030 um

The west and east pins face channels W2 and E2, the south pins the span
between the SRAM columns (x 814.72 to 2,398.56 um). The pin and supply
tables of its views give each shape, and the abstract closes Metal1 to
TopMetal1 over the whole outline, pins aside, as the base's does.

The chip takes the derivative's own abstract, netlist, GDS, parasitics and
timing models of both modes at each corner. Its clock tree balances to the
derivative's insertion delay:

.. list-table::
   :header-rows: 1

   * - Clock
     - ``rccb``
     - ``rccb_uhd``
   * - pix_clk
     - 2.628 / 1.679 / 1.161 ns
     - 2.476 / 1.594 / 1.106 ns
   * - hclk
     - 0.684 / 0.445 / 0.316 ns
     - 0.847 / 0.543 / 0.372 ns

These are the mean clock arrivals at the block's registers, slow / typical
/ fast, of release 1.6 (run ``full_17``). Release 1.5's were 2.219 / 1.394
/ 0.942 ns and 0.863 / 0.549 / 0.371 ns, release 1.4's 2.271 / 1.428 /
0.969 ns and 0.533 / 0.349 / 0.247 ns. The hclk insertion rose from
release 1.4 because the register file's settings and the transfer
registers sit behind clock gates; a chip takes the timing models of
``make views`` of the release it uses.

From release 1.5 the derivative is clock-gated bank by bank (*RCCB color
reconstruction engine specification*, section UHD power recovery): 28
gates of the kit's latch-based cell, each with ``test_mode`` on its test
input, so shift mode opens every one. Its power on the bench's workload is
60.2 mW (est., run ``full_17``; release 1.4: 70.7 mW), and at the
product's line timing an estimated 68.8 mW (release 1.4: 79.3 mW), which is
the figure for the chip's power budget. Function, ports, pins, supply straps and outline are
release 1.4's.

Every SRAM is clocked ahead of its gated capture registers by 0.56 to 0.72
ns at the slow corner, from a net above their gate, and every clock leaf
keeps at least two of its eight places free (3,769 on the pix_clk leaves
and 115 on the hclk leaves; run ``full_17``).

Spare cells and later metal changes
===================================

The base's layout holds 1,561 spare cells in 114 groups
(*RCCB color reconstruction engine specification*, Spare cells and the
metal-only edge stop), and ``rccb_eco`` is a metal-only change of that
layout: every cell, filler and tap of ``rccb`` keeps its master and place in
``rccb_eco``, so one set of base layers serves both, and the edge stop,
once approved, costs new masks for metal and via layers only.

What stays fixed for the chip: the outline (2,511.84 x 1,591.38 um), the
pins, their layers and their order along each edge, and the TopMetal1
supply straps are those of release 1.2; the speed grade's frozen check
against the base's final layout, which compares ports, pin shapes, pin
order and outline, passes on each new base. The pin and supply tables of
the views come from release 1.2's pin and grid scripts, unchanged since;
the abstract's antenna figures and obstructions follow each new routing.
The clock insertion delays of the base change with each new layout, so a
chip balances to the timing models of the release it takes; the figures
per corner are in section Clocks and resets.

A later metal change uses the same scripts with a new patch of the RTL:
the patch is mapped onto the spare masters alone, each of its cells takes a
free spare near its fan-in and fan-out, and only the changed nets are
routed again (``make eco-spare-synth eco-changes eco-patch``, on the routed
base of the release; the build guide's section The ECO). A spare flop is
already a sink of its clock and a link of its scan chain, so a change that
uses one leaves the tree and the chains as they are. Spares left after the
edge stop, by master (run ``full_17``; 1,275 of 1,561):

.. list-table::
   :header-rows: 1

   * - Master
     - Left
     - Master
     - Left
   * - sg13g2_mux2_1
     - 213
     - sg13g2_dlygate4sd3_1
     - 114
   * - sg13g2_nand2_1
     - 156
     - sg13g2_nor2_1
     - 106
   * - sg13g2_sdfrbpq_1
     - 139: 28 gated, 14 ``hclk``, 97 ``pix_clk``
     - sg13g2_buf_4
     - 106
   * - sg13g2_inv_1
     - 130
     - sg13g2_o21ai_1
     - 82
   * - sg13g2_a21oi_1
     - 63
     - sg13g2_nand3_1
     - 58
   * - sg13g2_xor2_1
     - 59
     - sg13g2_xnor2_1
     - 49

Every group keeps its tie cells and its antenna diode. The edge stop took
two spares of the generic grid (a flop and a MUX2, in two of its 45
groups), so a change anywhere in the central area still finds a generic
group within about 120 um, with its two flops, a buffer and a delay cell in
all but one.

Latency and the statistics path
===============================

Pair ``k`` of output row ``y`` leaves exactly ``5 P + C`` pix_clk cycles after
pair ``k`` of input row ``y`` entered, with ``C = 24``. ``P`` is the frame's
line period from one start of line to the next, which the block measures
between the first two lines and which must stay constant within a frame.
A statistics path that taps the input stream therefore delays it by
``5 P + 24`` cycles to meet the output pixel for pixel. ``out_sof`` marks
pair 0 of row 0 and ``out_sol`` pair 0 of every row, so the same alignment
can be taken from the markers. The last five rows come out during flush
lines that the block makes at the same period, and their latency is the
same. The edge stop forces the smoother's weight ahead of its loop without
a stage of its own, so ``C`` is 24 in both revisions.

After a marker error the frame is abandoned, and ``out_valid`` is low from
``C`` cycles after the offending input cycle until row 0 of the next frame.

Programming
===========

Settings take effect only at a start of frame and only as a whole set. The
register map is in the interface's section Register port.

1. After ``hresetn`` the registers hold their defaults and COMMIT reads 1,
   so the first frame runs on the defaults.
2. Software writes every register it changes: LINE_WIDTH (0x00),
   CMATRIX0 to CMATRIX2 (0x08 to 0x10), NOISE (0x14), KNEE (0x18) and, in
   ``rccb_eco``, EDGE (0x1C).
3. Software writes 1 to COMMIT (0x20).
4. At the next accepted ``in_sof`` the set is copied in one hclk cycle and
   COMMIT returns to 0. The frame that this start of frame opens runs on
   the new set throughout. The pixel side loads it only if the fabric
   side answers within 24 pixel cycles, which a running hclk out of reset
   always does.
5. Software waits for COMMIT to read 0 before it writes the next set. A
   write after the copy waits for the next start of frame with COMMIT set.

STATUS (0x04) holds the marker error flag [0] and the start-of-frame during
flush flag [1], both cleared by writing 1, and the count of completed
frames [31:16].

Edge stop
---------

In ``rccb_eco`` the EDGE register restarts the chroma smoother's recursion
at a sharp guide edge (*RCCB color reconstruction engine specification*,
Edge stop). The recursion restarts at column ``k`` when the guide steps from
column ``k-1`` to ``k`` by more than ``512 T`` levels.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - [5:0]
     - T
     - 0
     - threshold in steps of 512 guide levels (256 levels of mean clear);
       ``T = 0`` restarts at every step that is not zero and ``T = 63`` only
       at steps above 32,256
   * - [8]
     - EN
     - 0
     - enable

EDGE is copied with the rest of the set when COMMIT is set, so a frame runs
with or without the stop throughout. With EN clear the output equals the
base revision's bit for bit. In ``rccb`` the register reads zero and
ignores writes, so software tells the revisions apart by writing 0x3F to
EDGE and reading it back. The enable stays clear while it does so.

Test
====

Every flop is a scan flop on one of nine chains, inserted in layout. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` without inversion. The
chains exist only in the netlist, and the RTL drives ``scan_out`` low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - ``rccb`` and ``rccb_eco`` (flops)
   * - 0, 1, 2, 4, 5, 6
     - pix_clk
     - 677 each
   * - 3, 7
     - pix_clk
     - 678 each
   * - 8
     - hclk
     - 319

The chains hold 5,737 flops in both revisions, the base's 5,549 and its 188
spare flops (traced on the final netlists of run ``full_17`` by the scan
trace script): the edge stop's 49 registers are
spare flops that were stitched with the rest before the tree, so the
metal-only change leaves every chain as it is. Release 1.2's chains held
5,549 flops in ``rccb`` and 5,583 in ``rccb_eco``.

In shift mode both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
at 1, and the tester holds ``pix_rst_n`` and ``hresetn`` high. ``test_mode``
opens every clock gate through its test input and takes each reset past its
synchronizer straight to the flops. In function mode the chip ties
``scan_en`` and ``test_mode`` to 0. No chain ends on a synchronizer's first
stage.

Estimates
=========

These parts of the views are estimates rather than sign-off results.

.. list-table::
   :header-rows: 1

   * - View
     - Estimate
   * - fast model
     - The kit has no SRAM view at -40 C, so the -55 C view stands in at the
       fast corner.
   * - slow and fast SPEF
     - The extraction rules are nominal only. The slow and fast corners take
       the nominal capacitance times 1.12 and 0.88, with the nominal
       resistance. Timed flat with the slow SPEF and the func constraints,
       the base revision shows +0.609 ns of setup slack, against +0.674 ns in
       sign-off, which extracts with its own settings.
   * - timing models
     - They are abstracts of the interface paths in each mode. Exceptions
       given with ``-through`` or ``-to`` are left out, which concerns only
       the bounds between the two clocks inside the block.
   * - constraint views
     - The reference register of each clock is chosen with all three corners
       loaded. Sign-off chooses it at each corner alone, which moved the
       hclk output budgets by 0.01 ns at the slow corner.
   * - power
     - The 66.1 mW of the sign-off run for the workload comes from a
       simulation without cell delays, so glitch power is left out.
