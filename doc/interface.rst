RCCB engine interface
#####################

The engine has a pixel input on the west edge, a pixel output on the east
edge and a register port with the test pins on the south edge. The pixel ports
are on ``pix_clk`` and the register port on ``hclk``. The two clocks are
asynchronous.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - pix_clk
     - 1
     - in
     -
     - pixel clock, 115 MHz
   * - pix_rst_n
     - 1
     - in
     - async
     - pixel-domain reset, active low
   * - in_valid
     - 1
     - in
     - pix_clk
     - a pair is on in_pix0 and in_pix1
   * - in_sof
     - 1
     - in
     - pix_clk
     - first pair of a frame (with in_sol)
   * - in_sol, in_eol
     - 1
     - in
     - pix_clk
     - first and last pair of a line
   * - in_pix0, in_pix1
     - 14
     - in
     - pix_clk
     - even-column and odd-column raw pixel
   * - out_valid
     - 1
     - out
     - pix_clk
     - a pair is on the out_r, out_g and out_b ports
   * - out_sof, out_sol, out_eol
     - 1
     - out
     - pix_clk
     - markers of the output pair, high only with out_valid
   * - out_r0, out_g0, out_b0
     - 12
     - out
     - pix_clk
     - even-column RGB pixel
   * - out_r1, out_g1, out_b1
     - 12
     - out
     - pix_clk
     - odd-column RGB pixel
   * - hclk
     - 1
     - in
     -
     - fabric clock, 50 MHz
   * - hresetn
     - 1
     - in
     - async
     - fabric-domain reset, active low
   * - ahb_hsel, ahb_haddr[7:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hready, ahb_hwdata[31:0]
     -
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     -
     - out
     - hclk
     - AHB-Lite slave outputs
   * - test_mode
     - 1
     - in
     - static
     - test mode: clock gates open, reset synchronizers bypassed
   * - scan_en
     - 1
     - in
     - static
     - scan shift enable
   * - scan_in, scan_out
     - 9
     - in, out
     - see text
     - scan chains 0 to 7 on pix_clk, chain 8 on hclk

In the RTL ``scan_out`` is driven low. The chains are inserted in layout.

Pixel input
===========

Lines, frames, blanking and marker errors are as the specification's section
on the input protocol gives them. A pair is accepted on every cycle with
``in_valid`` high inside a line. There is no backpressure. ``in_sof``,
``in_sol`` and ``in_eol`` are read only in cycles with ``in_valid`` high.

Pixel output
============

Row ``y`` of a frame leaves as ``W/2`` consecutive pairs with ``out_valid``
high, starting ``5 P + 24`` cycles after pair 0 of input row ``y`` entered,
where ``P`` is the frame's line period. Pair ``k`` of every row leaves exactly
``5 P + 24`` cycles after input pair ``k`` of that row. ``out_sof`` marks pair
0 of row 0, ``out_sol`` pair 0 of every row and ``out_eol`` the last pair. While
``out_valid`` is low, every other output of the pixel port is zero.

Register port
=============

The port is an AHB-Lite slave with 32-bit registers at word addresses. Address
bits [1:0] and ``ahb_hsize`` are ignored, and every transfer reads or writes
the whole word. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high in its address phase. Transfers complete without
wait states and with an OKAY response, except just after a fabric reset (see
the resets section of the specification). A write takes effect at the end of
its data phase. A read in the transfer after a write to the same register
returns the written value. Unmapped offsets read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - LINE_WIDTH
     - [10:0]
     - RW
     - 1920
     - active pixels per line. Bits [1:0] read zero. A value below 64 is stored as 64 and one above 1,920 as 1,920.
   * - 0x04
     - STATUS
     - [0]
     - W1C
     - 0
     - marker error seen
   * -
     -
     - [1]
     - W1C
     - 0
     - start of frame during flush lines
   * -
     -
     - [31:16]
     - RO
     - 0
     - frames completed, counting modulo 65,536
   * - 0x08
     - CMATRIX0
     - [11:0], [27:16]
     - RW
     - 1024, 0
     - red row coefficients m_R0 (of red difference) and m_R1 (of blue difference), signed, 10 fractional bits
   * - 0x0C
     - CMATRIX1
     - [11:0], [27:16]
     - RW
     - -256, -256
     - green row coefficients m_G0 and m_G1
   * - 0x10
     - CMATRIX2
     - [11:0], [27:16]
     - RW
     - 0, 1024
     - blue row coefficients m_B0 and m_B1
   * - 0x14
     - NOISE
     - [14:0]
     - RW
     - 64
     - interpolator noise floor NI
   * -
     -
     - [31:16]
     - RW
     - 256
     - smoother noise floor NS
   * - 0x18
     - KNEE
     - [13:0]
     - RW
     - 12288
     - saturation knee K. A value above 16,382 is stored as 16,382.
   * - 0x1C
     - EDGE
     - [5:0], [8]
     - RW (``rccb_eco``), RO (``rccb``)
     - 0
     - edge stop threshold T [5:0], in steps of 512 guide levels, and enable [8]. Other bits read zero. In the base revision ``rccb`` the register reads zero and ignores writes.
   * - 0x20
     - COMMIT
     - [0]
     - RW1S
     - 1
     - writing 1 asks for the settings to be copied at the next start of frame. Reads 1 until the copy is made. Writing 0 has no effect.

Settings take effect only at a start of frame and only as a set. Software
writes every register it changes and then writes COMMIT. A write that arrives
after the copy is held until the next start of frame with COMMIT set.

The limits of LINE_WIDTH and KNEE act on the bits of the field alone, as
written; bits outside the field are ignored first. A write of 0x1000 to
LINE_WIDTH therefore has field bits [10:0] of zero and is stored as 64, and a
write of 0x7FFF to KNEE has field value 16,383 and is stored as 16,382.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read of one register in adjacent transfers
     - the read returns the written value
   * - register write while a settings transfer is pending
     - the register changes. The transfer register keeps its copy, and the frame runs on that copy.
   * - COMMIT written in the cycle of the copy
     - the copy takes the registers as they were before that cycle, and COMMIT stays set for the next start of frame
   * - STATUS write-1-to-clear in the cycle a new event arrives
     - the new event is kept (the flag reads 1)
   * - start of frame during flush lines
     - STATUS[1] is set, the frame is ignored until its next start of frame, and the flushed frame completes
   * - marker out of place
     - STATUS[0] is set and the frame is abandoned as the specification says
   * - acknowledge later than 24 pixel cycles after start of frame
     - no load. The frame runs on the previous shadow and the next start of frame requests again.
   * - access in the first cycle after hresetn rises
     - completes with wait states, and the write takes effect or the read returns the register's value

UHD derivative
==============

The UHD derivative ``rccb_uhd`` has the ports, pins, clocks and registers
above, with lines of up to 3,840 pixels. Only LINE_WIDTH differs:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - LINE_WIDTH
     - [11:0]
     - RW
     - 3840
     - active pixels per line. Bits [1:0] read zero. A value below 64 is stored as 64 and one above 3,840 as 3,840.

The limits act on field bits [11:0] alone, so a write of 0x1000 is stored as
64 and a write of 0xFFF as 3,840. Bit 11, which the base ignores, is stored:
a write of 0xFFFFF900 reads back 2,304 (the base: 256).

A 3,840-pixel line takes 1,920 cycles, so the line period is at least 1,952
cycles and the output latency ``5 P + 24`` is at least 9,784 cycles. A
3840 x 2160 frame with 20 lines of vertical blanking takes 4,255,360 cycles,
27.0 frames per second at 115 MHz.
