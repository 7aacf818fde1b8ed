RCCB color reconstruction engine specification
###############################################

The engine turns the raw mosaic of one RCCB image sensor into full-resolution
RGB for the tone mapping block of an automotive front-camera image processor.
It takes two 14-bit linear pixels per pixel-clock cycle from the HDR merge
block and delivers two RGB pixels of 12 bits per color per cycle, with a fixed
latency of five line periods plus ``C`` cycles. Settings arrive over a 32-bit
AHB-Lite register port on the fabric clock.

The block is one flat level, ``rccb``, in IHP SG13G2. It holds about 32,000
standard cells and ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and runs at
115 MHz at the slow corner (1.08 V, 125 C).

Mosaic and notation
===================

The sensor pattern repeats in 2x2 quads. Red sits at (even row, even column),
blue at (odd row, odd column) and clear at the two mixed sites. The input frame
is ``I[y][x]`` with ``0 <= x < W`` and ``0 <= y < H``. The line width ``W`` is a
multiple of 4 from 64 to 1,920 and comes from the LINE_WIDTH register. The
frame height ``H`` is even and at least 8.

Pixel 0 of a pair is the even column and pixel 1 the odd column, so pair ``k``
carries columns ``2k`` and ``2k+1`` and a line has ``W/2`` pairs. Low-resolution
sample ``(j, k)`` is quad ``j, k``, made of ``R = I[2j][2k]``,
``C1 = I[2j][2k+1]``, ``C2 = I[2j+1][2k]`` and ``B = I[2j+1][2k+1]``. The
low-resolution image has ``H/2`` rows and ``W/2`` columns.

All arithmetic is on integers. ``>>`` on a signed value is an arithmetic shift,
so it rounds toward minus infinity. ``clip(v, a, b)`` limits ``v`` to
``[a, b]``. ``F`` is the weight precision of both the interpolator and the
smoother, a design constant set to 10. The statement of work allows 6 to 10
and asks for the value whose netlist comes nearest the estimate of 32,000
cells. Every value in the range stays below the estimate and the count rises
with ``F``, so the largest, 10, comes nearest.

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - Function
     - Memory
   * - Raw line buffers and window
     - 5x5 window of raw rows around row ``t-2``
     - LB0 to LB3
   * - Clear interpolator
     - clear at every red and blue site of row ``t-2``
     -
   * - Clear delay lines
     - holds clear rows ``t-3`` to ``t-5``
     - CD0 to CD2
   * - Low-resolution differences
     - red minus clear, blue minus clear and the guide of each quad
     -
   * - Chroma smoother
     - 3x3 guide activity, weight division, recursion along the row
     - CR2 (guide row), CR0 and CR1 (smoothed rows)
   * - Upsampling and inverse matrix
     - vertical blend, color matrix, horizontal blend
     -
   * - Recombination
     - chroma scaled by the knee, added to clear, rounded and clipped
     -

Raw window
----------

Rows and columns outside the frame are mirrored by two, which keeps the color
phase::

    mirror(i, N) = -i           if i < 0
                 = 2(N-1) - i   if i >= N
                 = i            otherwise

    P[dy][dx] = I[mirror(y+dy, H)][mirror(x+dx, W)],   -2 <= dy, dx <= 2

Clear interpolation
-------------------

At a clear site the clear value is the pixel itself, ``Cf[y][x] = I[y][x]``. At
a red or blue site the interpolator forms two estimates and their gradients::

    Ch = P[0][-1] + P[0][1]
    Cv = P[-1][0] + P[1][0]
    gH = |P[0][-1] - P[0][1]| + (|2 P[0][0] - P[0][-2] - P[0][2]| >> 1)
    gV = |P[-1][0] - P[1][0]| + (|2 P[0][0] - P[-2][0] - P[2][0]| >> 1)
    gH' = max(gH - NI, 0)
    gV' = max(gV - NI, 0)
    d = gH' + gV'

``NI`` is the interpolator's noise floor. The weight of the horizontal estimate
is ``gV'/d``, formed from one reciprocal per cycle. The reciprocal is taken of
the leading ``F+1`` bits of ``d``::

    if d = 0:   wH = 2^(F-1)
    else:
        e = floor(log2(d))                       (0 <= e <= 15)
        m = d >> (e-F)   if e >= F,   d << (F-e)   otherwise   (2^F <= m < 2^(F+1))
        r = floor(2^(2F+1) / m)                  (2^F <= r <= 2^(F+1))
        wH = min(2^F, (gV' * r) >> (e+1))

    Cf[y][x] = (wH * Ch + (2^F - wH) * Cv + 2^F) >> (F+1)

The result lies between the two estimates' means, so it needs no clipping.

Low-resolution differences and guide
------------------------------------

For each quad::

    xR[j][k] = 2R - (C1 + C2)            (signed, 16 bits)
    xB[j][k] = 2B - (C1 + C2)
    g[j][k]  = C1 + C2                   (15 bits, twice the mean clear)

The local clear is the mean of the quad's own two clear pixels. A quad is
complete once its second row arrives, so the chroma path needs no interpolated
clear.

Guide activity and weight
-------------------------

The smoother reads the guide in a 3x3 neighbourhood of low-resolution samples.
Columns beyond an end are mirrored without repeat (column -1 is column 1 and
column ``W/2`` is column ``W/2-2``). Rows follow the low-resolution edge rule:
guide row -1 is guide row 1 and guide row ``H/2`` is guide row ``H/2-2``. The
activity and the weight are::

    V = sum over the 8 neighbours n of |g_n - g[j][k]|        (18 bits)
    w[j][k] = 2^F                           if V + NS = 0
            = floor(V * 2^F / (V + NS))     otherwise

``NS`` is the smoother's noise floor. Activity well above the floor gives a
weight near ``2^F``, so an edge passes, and a flat guide gives a weight near 0,
so the chroma noise is averaged along the row. With ``NS = 0`` every weight is
``2^F`` and the smoother passes its input unchanged.

Smoothing recursion
-------------------

Each channel (``c`` is R or B) is smoothed along the row::

    y[j][0] = xc[j][0]
    y[j][k] = sat16(y[j][k-1] + ((w[j][k] * (xc[j][k] - y[j][k-1]) + 2^(F-1)) >> F)),  k >= 1

``sat16`` saturates to the signed 16-bit range. The rounding is
``floor(v + 1/2)``, formed by adding ``2^(F-1)`` and shifting right
arithmetically, so a negative exact half rounds up. This is the original form,
which the reference model and the loop's simulation model use.

The RTL computes the same value as::

    y[j][k] = ((2^F - w) * y[j][k-1] + w * xc[j][k] + 2^(F-1)) >> F

Both ``w * xc`` and ``2^F - w`` are formed in the pipeline before the loop, so
the loop holds one multiply-add in carry-save form, one carry-propagate adder
and a shift. The two forms are equal, because
``(2^F - w) y + w x = 2^F y + w (x - y)`` and ``2^F y`` passes through the
floor unchanged. Saturation never acts: for ``x >= y`` and ``0 <= w <= 2^F``
the step ``(w (x-y) + 2^(F-1)) >> F`` lies in ``[0, x-y]``, and for ``x < y`` it
lies in ``[x-y, 0]``, so ``y[k]`` lies between ``y[k-1]`` and ``x[k]``, both in
range. The unit bench asserts both facts. A weight of exactly ``2^F`` gives
``y = x``, which is how every row starts (``w`` is forced to ``2^F`` at
``k = 0``).

The loop registers of both channels form the path group ``smooth_loop``.

Edge stop
---------

The edge stop belongs to the revision ``rccb_eco`` and is absent from the base
revision ``rccb``. It keeps chroma from bleeding along a row across a sharp
guide edge, such as the side of a lane marking. When it is enabled and the
guide steps from one low-resolution sample to the next by more than the
threshold, the recursion restarts from the new sample::

    e[j][k] = EN and |g[j][k] - g[j][k-1]| > 512 * T,     k >= 1
    w'[j][k] = 2^F if e[j][k], else w[j][k]

``T`` is the 6-bit threshold and ``EN`` the enable of the EDGE register. The
guide has 15 bits (0 to 32,766), so a threshold step of 512 guide levels, or
256 levels of the clear mean, spreads the 64 thresholds over the whole guide
range. ``T = 0`` restarts at every step that is not zero, and ``T = 63`` only
at a step above 32,256. A step equal to ``512 * T`` does not restart.

The adjacent sample is the previous one along the same row, ``g[j][k-1]``. Column
0 already takes ``w = 2^F``, so the rule has no effect there and needs no
mirrored column. The step uses the guide of row ``j`` alone, so the
low-resolution edge rows (``j = 0`` and ``j = H/2-1``) follow the same rule as
every other row. The forced weight ``2^F`` gives ``y[j][k] = xc[j][k]``
exactly, and the recursion continues from that value at ``k+1``. The weight is
forced ahead of the loop, so the one-cycle loop is the same in both revisions.

EDGE resets to zero, which disables the stop. It is a setting like the others:
it is copied into the transfer register when COMMIT is set at a start of frame
and reaches the pixel shadow with the rest of the set, so a frame runs either
with or without the stop throughout. The pixel shadow of EDGE resets to zero with
the pixel reset. A fabric reset alone clears the register but leaves the
shadow until the next load. With the enable clear, the output equals the base
revision's bit for bit.

Vertical blend and smoothed-row edge rule
-----------------------------------------

Low-resolution sample ``j`` sits at row ``2j + 0.5``. Smoothed row -1 is row 0
and smoothed row ``H/2`` is row ``H/2-1``. For output row ``y`` the near and
far smoothed rows are::

    y = 2j:      near = j,  far = j-1
    y = 2j+1:    near = j,  far = j+1

    v[k] = (3 * y[near][k] + y[far][k] + 2) >> 2          (each channel)

Inverse matrix
--------------

Six signed 12-bit coefficients with 10 fractional bits (range -2 to just under
2) turn the two blended differences into red, green and blue differences in
clear units::

    D_c[k] = clip((m_c0 * vR[k] + m_c1 * vB[k] + 2^10) >> 11, -16384, 16383),   c in {R, G, B}

The shift also removes the factor 2 of the differences. With zero differences
the output is ``R = G = B = clear``, so every matrix preserves white.

Horizontal blend
----------------

Low-resolution column ``k`` sits at column ``2k + 0.5``. Columns beyond an end
repeat the edge column (column -1 is column 0 and column ``W/2`` is column
``W/2-1``)::

    E_c[y][2k]   = (3 D_c[k] + D_c[k-1] + 2) >> 2
    E_c[y][2k+1] = (3 D_c[k] + D_c[k+1] + 2) >> 2

Recombination and knee
----------------------

Chroma is scaled linearly from full at the knee ``K`` to zero at full scale.
The slope is computed once per frame, after the settings load::

    S = floor(2^20 / (16383 - K))                  (K <= 16382)
    s(C) = 256                                     if C <= K
         = min(256, ((16383 - C) * S + 2^11) >> 12)   otherwise

    val = Cf + ((E_c * s(Cf) + 128) >> 8)
    out_c = clip((val + 2) >> 2, 0, 4095)

A clear of 16,383 gives ``s = 0`` whatever the knee, so a full-scale clear always
comes out as ``R = G = B = 4095``.

Line schedule and latency
=========================

Every stage works at a fixed row offset from the input line ``t``, as the plan
of the design fixes it.

.. list-table::
   :header-rows: 1

   * - Stage
     - During input line t
   * - Raw line buffers
     - write row t, read rows t-1 to t-4
   * - Clear interpolator
     - clear of row t-2
   * - Clear delay lines
     - write clear row t-2, read clear row t-5
   * - Low-resolution differences, odd t = 2j+3
     - quads of rows (t-3, t-2) and (t-1, t)
   * - Chroma smoother, odd t = 2j+3
     - smoothed row j from guide rows j-1, j, j+1
   * - Upsampling and recombination
     - output row t-5

Output row ``y`` leaves during input line ``y+5``, ``C`` cycles after the same
pixels of row ``y+5`` would enter. ``C`` is 24, so the latency of every pixel is
five line periods plus 24 cycles. Lines ``t = H`` to ``H+4`` are flush lines
that the internal line timer makes at the measured line period after the last
input line, so the last rows keep the same latency.

Line 1 and line ``H+3`` make no smoothed row and write nothing to CR0, CR1 or
CR2. At line 3 (``j = 0``) guide row -1 is taken from guide row 1, which is
then on the input. At line ``H+1`` (``j = H/2-1``) guide row ``H/2`` is taken
from guide row ``H/2-2``, which CR2 holds.

An SRAM request made in cycle ``m`` is accessed in cycle ``m+1``, and its read
data is held from cycle ``m+3``. Reads are accessed in even cycles and writes in
odd ones. Within a line, the pipeline holds pair ``k`` (or low-resolution
column ``k``) at these cycles, counted from the cycle in which the input register holds pair
0 of the line (input lines) or from the timer's line start (flush lines).

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle
   * - input register, row t
     - k
   * - column of raw rows t-3 to t
     - k + 4
   * - 5x5 window around row t-2
     - k + 6
   * - interpolated clear, row t-2
     - k + 22
   * - low-resolution differences and guides
     - k + 5
   * - smoothed sample y
     - k + 22
   * - write request of smoothed word a (columns 2a and 2a+1)
     - 2a + 24
   * - delayed clear, row t-5
     - k + 17
   * - color differences D of output row t-5
     - k + 17
   * - output register
     - k + 23

Memories
========

Each SRAM is accessed at most once per cycle, a read and a write on alternate
cycles. Every write follows a read of the same address within the same line.
Address ``a`` holds pixels ``4a`` to ``4a+3`` (two pairs), or low-resolution
columns ``2a`` and ``2a+1``. A 1,920-pixel line fills 480 of the 512 words.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Holds
     - Word
     - Access
   * - LB0 to LB3
     - raw row r in LB[r mod 4]
     - pixel 4a+i in bits [14i+13:14i], bits [63:56] zero
     - all four read, then LB[t mod 4] written with row t (input lines only)
   * - CD0 to CD2
     - clear row r in CD[r mod 3]
     - as LB
     - CD[(t-5) mod 3] read (row t-5), then the same SRAM written with row t-2 (lines 2 to H+1)
   * - CR0, CR1
     - smoothed row j in CR[j mod 2]
     - column 2a+i: y_R in bits [32i+15:32i], y_B in [32i+31:32i+16]
     - both read on every output line, CR[j mod 2] written with row j after its read on line 2j+3
   * - CR2
     - guide row j-1
     - column 2a+i: g in bits [32i+14:32i], other bits zero
     - read, then written with guide row j on line 2j+3

The SRAM's A_DLY pin is tied to 1 and its BIST inputs are tied off. Every SRAM
output is captured in a register next to its pins, and the address, enables and
write data come from registers.

Input protocol and blanking
===========================

A line is a run of ``W/2`` consecutive cycles with ``in_valid`` high, the first
with ``in_sol`` and the last with ``in_eol``. The first line of a frame also
carries ``in_sof`` on its first pair. The line period (start of line to start
of line) is measured between the first two lines and must stay constant within
the frame. A frame ends when no start of line arrives one line period after the
last one. This holds whatever the frame's height: a frame that ends with fewer
than 8 lines or with an odd number of lines is forbidden input, its rows leave
at the usual times with values that are not specified, and it counts as
completed. The timer then makes five flush lines at the same period.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Minimum
   * - horizontal blanking (line period less W/2)
     - 32 cycles
   * - vertical blanking (from the start of the last line to the next start of frame)
     - 6 line periods
   * - frame height
     - 8 lines
   * - start of frame after a marker error
     - one line period after the start of the abandoned line, and ``C`` cycles
       after the offending input cycle

Marker errors
-------------

The engine checks every marker against its position. Each of these is a marker
error: ``in_sol`` or ``in_eol`` or ``in_valid`` out of place within a frame, a
line whose length is not ``W/2`` pairs, a start of line that is not exactly one
line period after the previous one (other than the end of the frame), a line
period below ``W/2 + 32`` and ``in_sof`` within an active frame. A start of
frame while flush lines are running sets its own flag instead. On a marker
error the engine abandons the frame: the line timer goes idle, ``out_valid`` is
low from ``C`` cycles after the offending input cycle until row 0 of the next
frame, and the input is ignored until the next ``in_sof``. Input before the
first ``in_sof`` after reset is ignored without an error. Outside a frame,
flush lines included, input without ``in_sof`` is ignored without an error;
``in_sof`` during flush lines sets STATUS[1] with or without ``in_sol``, and at
other times ``in_sof`` with ``in_sol`` starts a frame and ``in_sof`` without
``in_sol`` is ignored.

Settings transfer
=================

Settings reach the pixel domain at each start of frame. The pixel side raises a
request when it accepts ``in_sof``. The fabric side synchronizes the request
and answers with an acknowledge. If the COMMIT flag is set when the request is
seen, the fabric side first copies every setting into the transfer register in
one hclk cycle and clears the flag. Otherwise it answers with the copy it
already holds. The transfer register has no reset and changes only in that
copy cycle, so its value stays stable while the pixel side reads it. The pixel
side loads its shadow from the transfer register when the synchronized
acknowledge arrives within 24 pixel cycles of the start of frame. A later
acknowledge completes the handshake without a load, and the frame runs on the
shadow it already had. The next start of frame requests again. The knee slope
``S`` is computed from the shadow within 40 cycles of the load. hclk may stop at
any time: a start of frame whose acknowledge misses the window then runs on the
shadow it had, and status events cross once hclk runs again.

Status crosses back the same way. The pixel side collects error events and the
count of completed frames (a frame counts as completed when its last flush line
ends, six line periods after the start of its last line, so a pixel reset
before then leaves it uncounted), copies them into its own transfer register (without
reset) and raises a request. The fabric side ORs the events into STATUS and
takes the frame count when it sees the request, then acknowledges. Events and
a new count that arise while the fabric side is in reset stay pending on the
pixel side and cross as soon as that reset ends, so a frame that ends during a
fabric reset is still counted. A status transfer runs only when an event or
a new count is pending, so after a fabric reset alone STATUS reads zero,
frame count included, until the next frame completes or the next error.

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain; the pixel input is read from the third rising
edge of pix_clk after pix_rst_n rises, and input before it is ignored. Each
domain's synchronized reset is also synchronized into the other domain.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - pix_rst_n alone
     - The pipeline, line timer, pixel handshake state and the count of completed frames are cleared and ``out_valid`` drops; STATUS takes the new count at the next status transfer. Registers keep their values. The input is ignored until the next ``in_sof``, whose request reloads the shadow. The fabric side, seeing the pixel domain in reset, holds its handshake state and copies nothing.
   * - hresetn alone
     - Registers return to their defaults and COMMIT is set. The pixel domain keeps its shadow and runs on it. While the fabric side is in reset the pixel side holds its request and loads nothing. It next loads at a start of frame whose acknowledge arrives within the window.
   * - both
     - Everything returns to its reset state. The shadow holds the register defaults.

The AHB-Lite address phase is captured by flops that ``hresetn`` releases
directly. ``ahb_hreadyout`` is high in reset and when idle. It is low only while
a captured, selected NONSEQ or SEQ transfer waits for the register file's
synchronized reset to end, so a transfer in the first cycle after reset
completes with wait states instead of being lost.

Modes and test
==============

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` enables every
clock gate through its test input and lets the reset pins reach the flops
behind the reset synchronizers. All flops are scan flops, inserted in layout.
There are nine chains, eight on ``pix_clk`` and one on ``hclk``, stitched by
placement. No chain ends on a synchronizer's first stage.

Clock gates sit behind the wrapper ``rccb_clock_gate``, synchronizers behind
``rccb_sync`` and ``rccb_reset_sync``, SRAMs behind ``rccb_sram``. The smoother
is clock-gated on even lines and between frames.

Sizes and margins
=================

Throughput is one output pair per input pair. At 115 MHz two pixels per cycle
give 230 Mpixel/s. A 1,920 x 1,536 frame at 60 frames/s needs at least
``(1536 + 6)`` lines of ``960 + 32`` cycles, 1.53 million cycles of the
1.917 million available per frame.

The line period at 1,920 pixels is at least 992 cycles. Every pipeline ends
within ``W/2 + 24`` cycles of its line start, inside the 32-cycle minimum
blanking, so lines never overlap in any unit.

The latency is ``5 P + 24`` cycles for a line period ``P``, within the limit of
five line periods plus 64 cycles.

The settings window is 24 pixel cycles. The handshake takes up to three hclk
cycles to synchronize the request, one to copy and up to three pixel cycles to
synchronize the acknowledge, about 115 ns or 14 pixel cycles at 50 MHz and
115 MHz, so a running fabric always answers within the window. The first use of a setting is the end-of-line
check at cycle ``W/2 - 1 >= 31``.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - pix_clk
     - pix_clk
     - 8.695 ns
     - 40 ns
     - 0.3 ns
     - 0.05 ns
   * - hclk
     - hclk
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. Every path between them goes through the
settings or status transfer registers, whose enables follow from a
synchronized handshake level, or through a two-stage synchronizer. Both directions are
bounded by a maximum delay of 8 ns, shorter than the 8.695 ns pixel period, so
a copy is always stable for a full cycle before the synchronized acknowledge
enables its load. Hold is not checked across the boundary.

The timing budget at the slow corner, with 5% derates:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read into its capture register
     - 8.695 - 0.3 - 6.7 x 1.05 - setup leaves about 1.2 ns for skew and wire
   * - pixel input to the input register
     - 8.695 - 3.5 - 0.3 = 4.9 ns
   * - output register to pixel output
     - 8.695 - 3.9 - 0.3 = 4.5 ns
   * - AHB-Lite input, output
     - 20 - 9 - 0.6 = 10.4 ns, 20 - 10 - 0.6 = 9.4 ns
   * - smoothing loop (path group smooth_loop) at placement
     - at least 1.0 ns of slack
   * - clock crossings
     - 8 ns maximum delay

Floorplan
=========

The core is 2,451.36 x 1,530.90 um (1.6:1), with the die 30.24 um larger on
each side: 2,511.84 x 1,591.38 um, 3.997 mm2. The ten SRAMs take 1.501 mm2 and
the standard cells of the frozen netlist 0.526 mm2, which gives 54% starting
utilization (cells, taps and macros over the core). The outline was derived
from the netlist at RTL freeze and is fixed from then on.

Metal5 runs east-west and each SRAM blocks Metal1 to Metal4, so no signal
crosses a strip from north to south. The SRAMs therefore stand in two columns
of five at the west and east ends, each turned so that its pin edge faces a
channel. Five strips of 191.34 um take 956.7 um of the 1,530.90 um core height,
which leaves three channels of at most 197.8 um including halos (190.44,
186.66 and 185.22 um on this core; stacked SRAMs stand 5.22 um apart).

.. list-table::
   :header-rows: 1

   * - Column
     - From the top
   * - west
     - LB0 (pins down), channel W1, LB1 (up), LB2 (down), channel W2, LB3 (up), CR2 (down), channel W3
   * - east
     - CD0 (down), channel E1, CD1 (up), CR0 (down), channel E2, CR1 (up), CD2 (down), channel E3

The central area, about 900 um wide, holds the logic in data-flow order. The
window, interpolator, low-resolution unit and smoother sit on its west side
near W2, with the smoothing loop in a placement region. The upsampler, matrix
and recombination sit on its east side near E2. The register file sits at the
south centre near its pins. Each SRAM's read capture registers and the
registers that drive its address, data and enables stand in a fenced strip
of six rows along its pin edge, so that no wire into or out of an SRAM has
to cross another SRAM.

The pixel input, pix_clk and pix_rst_n are on the west edge at the height of
W2, the pixel output on the east edge at the height of E2, and the register
port, hclk, hresetn and the test ports on the south edge within the central
span. Signals use Metal1 to Metal5. The power grid has Metal1 rails, Metal5
straps across the core and over every SRAM (reaching its Metal4 VDD!,
VDDARRAY! and VSS! pins) and TopMetal1 straps, which are the block's supply
pins. TopMetal2 is left to the chip. Static IR drop is at most 3% on each rail.

Speed grade
===========

The speed grade ``rccb_fast`` runs the pixel clock at 135 MHz, 7.407 ns at
the slow corner (1.08 V, 125 C), which carries 270 Mpixel/s: with the blanking of
the 60 frames/s part, 1.917 million cycles a frame (section Sizes and
margins), a 1,920 x 1,536 frame takes 14.2 ms, about 70 frames/s; with the
minimum blanking alone, ``(1536 + 6)`` lines of ``960 + 32`` cycles, it takes
11.3 ms. It is the same function on the same frozen RTL,
checked by the same testbench at the shorter period.

What stays the same: the outline, the pins, their layers, shapes and order,
the TopMetal1 supply straps and the rest of the power grid, the SRAM slots of
section Floorplan, the fabric clock at 50 MHz, scan shift at 25 MHz, the
uncertainties, the 5 % derates, the port delays of section Clocking, Metal1
to Metal5 for signals and a static drop of at most 3 %. A chip takes either
grade into the same place and grid without change.

What differs:

* The netlist is synthesized at 7.407 ns and laid out by the grade's own
  flow; the loop registers keep their 5.0 ns bound in synthesis.
* Every crossing between the clocks and every path from an asynchronous
  reset input is bounded to 7.0 ns, below one pixel clock period, in both
  modes.
* The clock tree has repeaters every 300 um rather than 151, and leaves of
  at most six loads, so that two of the cells' eight places stay free on
  each leaf for a later change.
* Each SRAM is clocked at a designed lead over its capture registers of at
  least 0.45 ns at the slow corner in the routed layout: it joins the tree
  at the first net above the leaf of most of its capture registers that
  arrives at least 0.55 ns before their mean clock by the placement
  estimate of the new tree, through buffers or pairs of inverters. The
  0.1 ns margin covers the estimate's error, up to 0.10 ns seen between
  the tree step and the routed layout.
* The clock insertion delay differs from the base's; the timing models of
  each grade carry its own.

The timing budget of the speed grade at the slow corner, with 5 % derates:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read into its capture register
     - 7.407 - 0.3 - 6.5 x 1.05 - 0.32 (setup) = -0.04 ns at zero skew; the SRAM's clock lead of at least 0.45 ns leaves about 0.39 ns less the derate on unshared clock branches
   * - register into an SRAM input
     - 7.407 - 0.3 less the lead and the SRAM's setup: over 5 ns
   * - pixel input to the input register
     - 7.407 - 3.5 - 0.3 = 3.607 ns
   * - output register to pixel output
     - 7.407 - 3.9 - 0.3 = 3.207 ns
   * - AHB-Lite input, output
     - 20 - 9 - 0.6 = 10.4 ns, 20 - 10 - 0.6 = 9.4 ns
   * - smoothing loop (path group smooth_loop) at placement
     - at least 0.5 ns of slack
   * - clock crossings and reset inputs
     - 7.0 ns maximum delay

The loop's placement target is the grade's own: the base's 1.0 ns would be
0.96 ns at the base's placement, and the base lost 0.09 ns between placement
and sign-off, so 0.5 ns leaves the loop over 0.4 ns at sign-off.

Mean clock insertion delay at the block's registers, slow / typical / fast,
from sign-off run ``fast_full`` of the grade against run ``full_6`` of the
base:

.. list-table::
   :header-rows: 1

   * - Clock
     - rccb
     - rccb_fast
   * - pix_clk
     - 2.550 / 1.591 / 1.065 ns
     - 1.803 / 1.139 / 0.773 ns
   * - hclk
     - 0.635 / 0.428 / 0.316 ns
     - 0.594 / 0.384 / 0.269 ns

Compact derivative
==================

The compact derivative ``rccb_compact`` is the base's netlist at the base's
clocks (``pix_clk`` 115 MHz, ``hclk`` 50 MHz, scan shift 25 MHz) in a die of
at most 80 % of the base's, 3,197,834 um2, for a chip with less room for
the engine. The function, the ports, the port budgets of section Clocking,
the 8.0 ns bound on crossings and reset inputs, Metal1 to Metal5 for
signals, the TopMetal1 supply straps as the block's supply pins, the static
drop limit of 3 % and the latency are those of the base.

Outline
-------

The die area is capped and the width over height must lie between 1.55 and
1.65. The outline is derived once, on the row and site grid, and held:

* The core keeps the base's 30.24 um margins on each side, so the die is
  the core plus 60.48 um in each direction.
* The five strips of a column take 956.7 um of the core height and the two
  stacked pairs 5.22 um each, so 360 rows (1,360.80 um) leave 393.66 um,
  of which the three channels keep 392.22 um once the strips are snapped to
  the rows. 361 rows would give the channels 3.78 um more but
  take about 6 um from the central area under the cap.
* A die 1,421.28 um high may be at most 3,197,834 / 1,421.28 = 2,249.97 um
  wide. Less the margins that is 2,189.49 um of core, 4,561 whole sites
  of 0.48 um (2,189.28 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 2,189.28 x 1,360.80 um (360 rows, 4,561 sites), from (30.24, 30.24)
   * - die
     - 2,249.76 x 1,421.28 um, 3,197,539 um2 (79.99 % of the base's), 1.583:1
   * - starting utilization
     - 68.0 % (the base: 54 %)
   * - central area
     - 620.00 um wide, 0.844 mm2 (the base: about 900 um)

The standard cells of the frozen netlist (0.526 mm2) and the ten SRAMs
(1.501 mm2) fill 68 % of the core at the start.

Arrangement and channels
------------------------

The arrangement is the base's (section Floorplan): two columns of five
strips at the west and east ends, each SRAM turned so that its pin edge
faces a channel, the capture and input registers fenced along that edge,
and the logic between the columns in data-flow order, with the smoothing
loop in its placement region. The SRAM columns stand at x = 30.24 um and
1,434.72 um, the strips of both columns at y = 1,198.26, 873.18, 676.62,
328.86 and 132.30 um from the top.

The channels are not equal. W2 and E2 carry the most wires: E2 the CR0 and
CR1 read and write words, addresses and controls and the 76 pixel output
pins (about 356 wires), W2 the LB2 and LB3 words and the pixel input (about
282), each beside two fenced capture strips. In three equal channels of
131.2 um, E2's wires would take about 81 % of the 437 Metal3 and Metal5
tracks left after the global router's 0.3 adjustment; at 156.42 um they
take 68 % of 521. W3 and E3 face one SRAM each
(CR2 and CD2) and W1 and E1 two. So W2 and E2 are widened and W3 and E3
cut:

.. list-table::
   :header-rows: 1

   * - Channel
     - Height
     - Faces
   * - W1, E1
     - 133.74 um
     - LB0 and LB1, CD0 and CD1
   * - W2, E2
     - 156.42 um
     - LB2 and LB3 with the pixel input, CR0 and CR1 with the pixel output
   * - W3, E3
     - 102.06 um
     - CR2, CD2

The central area (0.844 mm2) cannot hold all the logic at a density that
routes, so the placer may put logic in W1, E1, W3 and E3, beside the SRAMs
that it serves. Global placement keeps logic out of W2 and E2 between their
capture strips (a density limit of 20 %). The limit is taken off before
legalization, so that the tie cells, scan enable buffers and leaf clock
buffers of the capture registers stand beside them rather than in the
central area.

Pins and grid
-------------

The pins stand on the base's edges in the base's order along each edge:
the pixel input, ``pix_clk`` and ``pix_rst_n`` (34 pins) on the west edge at
the height of W2, the pixel output (76) on the east edge at the height of
E2, and the register port, ``hclk``, ``hresetn`` and the test ports (104) on
the south edge within the central span. The south pins take a pitch of
5.76 um (593.28 um), since the base's 6.0 um would span 618 um of the
620 um between the columns. The grid keeps the base's pattern on the new
outline: Metal1 rails, Metal5 straps across the core and over every SRAM,
TopMetal1 straps as the supply pins, TopMetal2 left to the chip.

Clock tree
----------

The tree is of the speed grade's kind (section Speed grade): repeaters every
300 um, leaves of at most six loads for both clocks, and each SRAM clocked
at least 0.45 ns before its capture registers' mean clock at the slow
corner (the speed grade's lead step). After the tree and again in the
routed timing ECO, every signal buffer and inverter whose output slew at the
slow corner exceeds 0.4 ns is sized up within its family, since the
post-tree repair sizes such drivers down on paths that meet and the ECO
buffers long nets with the weakest buffer. The routed ECO repairs hold to
0.1 ns (the base's 0.05 ns left a scan input at +0.050 ns at sign-off).

Mean clock insertion delay at the block's registers, slow / typical /
fast, from sign-off run ``full_8`` against run ``full_6`` of the base:

.. list-table::
   :header-rows: 1

   * - Clock
     - rccb
     - rccb_compact
   * - pix_clk
     - 2.550 / 1.591 / 1.065 ns
     - 1.775 / 1.125 / 0.767 ns
   * - hclk
     - 0.635 / 0.428 / 0.316 ns
     - 0.574 / 0.372 / 0.259 ns

Budgets
-------

The budgets are the base's (section Clocking) at 8.695 ns. The SRAM lead of
0.45 ns adds to the read's 1.2 ns for skew and wire and comes off the
address and data paths into the SRAMs, which have over 5 ns to spare. The
smoothing loop keeps the base's placement target of 1.0 ns.

Spare cells and the metal-only edge stop
========================================

From release 1.3 the base ``rccb`` carries spare cells, and the edge stop of
``rccb_eco`` goes in through metal alone: every cell, filler and tap of the
base keeps its master and its place, and only metal and via shapes change.
That is the change a chip can still take once its base layers are made.
The RTL and the netlist of the base are the frozen ones; the outline, pins,
supply straps and clocks are the base's. ``rccb_fast`` and ``rccb_compact``
take no spares.

Edge compare
------------

The edge stop's compare (section Edge stop) is a 16-bit subtract, its
magnitude and a compare with ``512 T``. In the first revision it had one
cycle, and on the patched layout of the all-layer ECO it stood at -1.477 ns
at the slow corner before repair, which 91 buffers and 27 resized cells
closed. A metal-only ECO can size nothing, and spread over spare groups its
borrow chain changes group every bit or two. The step ``g[j][k] -
g[j][k-1]`` is therefore registered in the first stage of the 13-stage
flag delay (``step_q``, 16 bits) and its magnitude compared in the second;
the flag then runs through the remaining 12 stages (``edge_q[19:8]``), so
the restart reaches the weight at the same column as before. Function and
latency are unchanged, and the ECO's bench and reference model pass on the
revised patch as they are. The change adds 28 registers behind the
smoother's clock gate (16 for the step, 12 for the flag) against 13 before.

Trial and need
--------------

The spares are sized from a trial. The patched RTL is mapped by synthesis
onto the spare masters alone (XOR2, XNOR2, AOI21, OAI21, MUX2, NAND2, NOR2,
INV, NAND3, BUF_4, the reset scan flop as its plain twin, tie cells), and
the changed cones are taken against the routed base as for the all-layer
ECO: a net of the base is reused where its structure matches or a proof
shows it equal. The change then takes:

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Master
     - Cells
   * - sg13g2_nand2_1
     - 66
     - sg13g2_mux2_1
     - 21
   * - sg13g2_inv_1
     - 40
     - sg13g2_a21oi_1
     - 18
   * - sg13g2_o21ai_1
     - 37
     - sg13g2_nor2_1
     - 16
   * - sg13g2_nand3_1
     - 13
     - sg13g2_xor2_1, sg13g2_xnor2_1
     - 14, 4
   * - sg13g2_sdfrbpq_1 behind the smoother's clock gate
     - 28
     - sg13g2_sdfrbpq_1 on ``hclk``, on ``pix_clk``
     - 14, 7

that is 229 gates and 49 registers. Each wants the place that its fan-in
and fan-out on the routed base give it (the mean of the pins it joins,
relaxed over the patch's own nets); ``eco/spare_need.txt`` lists them, from
the routed base of run ``full_14``, the first layout of the mended line
timer, whose global placement the spare base shares. The ECO on the spare
base (run ``full_17``) adds 8 BUF_4 from the spares for the cells' fanout
limit and no delay cell.

Groups
------

Every group has its own tie-high, tie-low and antenna diode
(``sg13g2_antennanp``, unconnected). Spare inputs are tied low through the
group's tie-low, outputs stay open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells of one group
     - Where
   * - register
     - 4 ``sg13g2_sdfrbpq_1`` of one clock, 6 MUX2 (three for each pair of
       flops, since each register there holds its value through a mux), a
       BUF_4 and a delay cell ``sg13g2_dlygate4sd3_1``
     - at the mean of the trial's registers of that clock in each 80 um
       tile: ``hclk`` in the register file's region, ungated ``pix_clk``
       beside the pixel shadow, the smoother's gated clock beside the
       smoother
   * - arithmetic
     - up to 16 gates, twice the trial's gates of each master in the tile
       shared out, a BUF_4 and a delay cell; no flops
     - at the mean of the trial's gates in each 80 um tile: the guide and
       weight logic, the read data path
   * - generic
     - 2 ``sg13g2_sdfrbpq_1`` on ``pix_clk``, 2 each of NAND2, NOR2 and INV,
       one each of MUX2, XOR2, XNOR2, AOI21, OAI21 and NAND3, a BUF_4 and a
       delay cell
     - a grid of 5 by 9 over the central area (about 166 by 170 um)

Several groups of a tile stand on a ring of 25 um pitch around its mean, so
no need lies further from its spares than the tile's diagonal and a ring.
``scripts/spare_eco.py plan`` makes the register and arithmetic groups from
the need (``flow/spare_plan.txt``, generated); the layout step adds the
generic grid.

Counts of the base (run ``full_17``; ``build/flow/reports/.../3_3_spares.txt``):

.. list-table::
   :header-rows: 1

   * - Master
     - Spares
     - Twice the need
   * - sg13g2_mux2_1
     - 234
     - 42
   * - sg13g2_nand2_1
     - 222
     - 132
   * - sg13g2_sdfrbpq_1
     - 188: 56 gated, 28 ``hclk``, 104 ``pix_clk``
     - 56, 28, 14
   * - sg13g2_inv_1
     - 170
     - 80
   * - sg13g2_nor2_1
     - 122
     - 32
   * - sg13g2_o21ai_1
     - 119
     - 74
   * - sg13g2_buf_4, sg13g2_dlygate4sd3_1
     - 114 each
     - 16 (the ECO's 8 buffers), 0
   * - sg13g2_a21oi_1
     - 81
     - 36
   * - sg13g2_nand3_1
     - 71
     - 26
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 73, 53
     - 28, 8
   * - groups
     - 114: 29 register (9 ``hclk``, 4 ``pix_clk``, 16 gated), 40 arithmetic, 45 generic
     -

1,561 spare cells and 342 tie and diode cells: 1,903 of the base's 47,096
instances other than fill (4.0 %), with 29,685 um2 of area (4.0 % of the
standard-cell area). The floorplan
and scan target check matches every cell of the need with two spares of its
master, and for a register of its clock, within 150 um, each spare serving
one need, and fails where one falls short.

Tying, clocking and scan
------------------------

Each spare flop's data input is tied low and its reset high. Its clock pin
is on its domain's clock net before the tree is built (the smoother's gated
net behind ``u_smoother.u_clock_gate``, ``hclk``, ``pix_clk``), so the tree
builder places it on a leaf like any register, and it is stitched into its
domain's scan chain by place. Using it changes neither the tree nor the
chains: the ECO moves its data and reset inputs and names its output net
after the RTL register, and its scan input and output stay as they are.
Spare names are readable by group and master
(``spare_register_hclk_3_sdfrbpq_1_2``, ``spare_arithmetic_17_xor2_1_0``,
``spare_generic_12_buf_4_0``), and a used spare keeps its name, since the
frozen placement and clock tree items match by instance name.

The spares are added by a layout step of the base alone, after global
placement and before the scan stitch and the tree (``SPARE_CELLS`` in the
base's configuration, cleared by the speed grade's and the compact's), so
that timing-driven global placement's buffer removal never sees them. The
spare gates, ties and diodes are kept out of every repair; the flops stay
free so that the tree builder can move their clock pins to its leaves.

The base's tree has leaves of at most six loads, as the speed grade's,
apart from one ``pix_clk`` trunk net that drives five buffers and the
clocks of LB2 and LB3 (seven loads), and keeps 3,132 free places on
``pix_clk`` leaves and 161 on ``hclk`` leaves (run ``full_17``). Its weak drivers are sized after the tree and in
the routed timing ECO, as the compact derivative's (section Compact
derivative, Clock tree), set in the base's own configuration.

The metal-only ECO
------------------

Scripted stages on the routed base, each writing its database:

1. the patched RTL mapped onto the spare masters (``make eco-spare-synth``);
2. the changes against ``eco/expected_changes.txt``, the patch, and each
   cell and register assigned to the free spare of its master (and clock)
   nearest the place its fan-in and fan-out want, with every other item at
   its spare, registers first and the items with the fewest spares within
   reach next (``make eco-changes``);
3. the change on the routed base (``flow/eco_metal.tcl``): each spare's
   inputs move from its ties to the cone's nets, each register's output net
   takes its RTL register's name, the pins that take the change move, base
   cells that the change leaves dead stay in place with their inputs tied
   low at the nearest group and their outputs open, a base net over the
   fanout limit of 8 hands its new loads to a spare BUF_4 near them, and
   only the nets whose pins changed are routed again on the signal layers,
   Metal2 to Metal5 with Metal1 for pin access, by incremental global and
   detailed routing; antennas by layer jumps;
4. final views and GDS.

Timing repair may only rewire spares (buffers and delay cells). The hold
target at the fast corner is the released base's +0.067 ns.

UHD derivative
==============

The UHD derivative ``rccb_uhd`` is the engine for a camera with an
8.3-megapixel sensor: lines of up to 3,840 pixels, 3840 x 2160 frames. Its
function, pixel formats, ports, modes, clocks (``pix_clk`` 115 MHz, ``hclk``
50 MHz, scan shift 25 MHz), uncertainties, port budgets, sizing parameter
(10 fractional bits), routing layers, IR-drop limit and latency rule are the
base's. What changes is the depth of every line store, the width of every
count of pixels, pairs, columns and words, and the outline.

The derivative's RTL and testbench are the frozen ones with patches
applied to a copy (``uhd/rtl.patch``, from release 1.5 the clock gates of
``uhd/gating.patch``, then ``uhd/tb.patch``; ``make uhd-src`` builds the
copy in ``build/uhd/src``), so the base's files, netlist and layouts stay
as released.

Line schedule and frame rate
----------------------------

At two pixels per cycle a 3,840-pixel line takes 1,920 cycles, and with the
base's minimum blanking of 32 cycles the line period is at least 1,952
cycles. Every unit keeps the base's schedule (section Line schedule and
latency): every pipeline ends within ``W/2 + 24`` = 1,944 cycles of its line
start, inside the line period, and the latency is ``5 P + 24`` cycles, at
least 9,784 cycles (85.1 us) at the minimum period.

A 3840 x 2160 frame with about 20 lines of vertical blanking takes
``2180 x 1952`` = 4,255,360 cycles, so the engine carries up to 27.0 frames
per second at 115 MHz. With the minimum vertical blanking of 6 lines it
takes 4,228,032 cycles (27.2 frames per second).

Memories
--------

The ten SRAMs are RM_IHPSG13_1P_1024x64_c2_bm_bist: 784.48 x 336.46 um
(263,946 um2 each, 2.639 mm2 together), the same pins as the 512x64 with a
10-bit address, signal pins on the lower long edge, Metal1 to Metal4
blocked. Their roles, word formats and access pattern are the base's
(section Memories). A 3,840-pixel line fills 960 of the 1,024 words, as four
pixels a word or two low-resolution columns a word. The read of a word
still leads its write within the line.

Register range
--------------

LINE_WIDTH has field bits [11:0] in place of [10:0]. It takes 64 to 3,840
pixels, resets to 3,840 (0x0F00), and keeps the base's rules: bits [1:0]
read zero, the limits act on the field bits alone, so a write of 0x1000
is stored as 64 and a write of 0xFFF as 3,840. The register file and the
settings transfer store the width in words, bits [11:2], 10 bits from 16 to
960.

Widths
------

Each quantity below counts pixels, pairs, columns or words and would
overflow at 3,840 pixels with the base's width. ``tm_pairs`` in particular
is 10 bits in the base, so 1,920 pairs would wrap to 896.

.. list-table::
   :header-rows: 1

   * - Unit
     - Quantity
     - Base
     - UHD
   * - package
     - ``MAX_WIDTH``, ``SRAM_AW``
     - 1,920, 9
     - 3,840, 10
   * - register file
     - ``reg_line_width``; stored width ``width_q`` and its limits and reset
     - 11 bits; 9 bits, 16 to 480 words, reset 480
     - 12 bits; 10 bits, 16 to 960 words, reset 960
   * - settings transfer
     - ``reg_line_width``, ``cfg_line_width``; transfer and shadow width
     - 11 bits; 9 bits, reset 480
     - 12 bits; 10 bits, reset 960
   * - line timer
     - pair count ``pairs`` and ``tm_pairs``
     - 10 bits
     - 11 bits
   * - window
     - ``tm_pairs``; last address and read/write address
     - 10 bits; 9 bits
     - 11 bits; 10 bits
   * - clear delay
     - ``tm_pairs``; last address, read and write addresses
     - 10 bits; 9 bits
     - 11 bits; 10 bits
   * - chroma smoother
     - ``tm_pairs``; low-resolution column counters; CR2 and CR0/CR1 write addresses
     - 10 bits; 10 bits; 9 bits
     - 11 bits; 11 bits; 10 bits
   * - upsampling
     - ``tm_pairs``; CR0/CR1 read address
     - 10 bits; 9 bits
     - 11 bits; 10 bits
   * - recombination
     - ``tm_pairs``
     - 10 bits
     - 11 bits
   * - SRAM wrapper
     - request and registered address; macro
     - 9 bits; 512x64
     - 10 bits; 1024x64

Every other literal of the base that assumed 1,920 pixels, 960 pairs or
480 or 512 words sits in these quantities: the register limits and reset
(``9'd16``, ``9'd480``), the field slices ``[10:2]`` of the register write,
read-back and transfer, the timer's pair slice ``[10:1]``, the last-address
expressions ``tm_pairs[9:1] - 9'd1`` of the window and clear delay, the
address increments ``9'd1``, the zero-extensions ``{1'b0, tm_pairs}`` in the
window's last-column compare, the smoother's CR2 read and the upsampler's
read enable, the upsampler's address slice ``read_offset[9:1]``, the
smoother's column width (``LINE_W - 1``, now ``SRAM_AW + 1``) and the BIST
address tie ``9'd0``. The cycle count within a line, ``tm_cyc``, stays 11
bits: the largest value any unit compares it with is 1,941 (the last output
cycle of a 3,840-pixel line), below its ceiling of 2,047, and the timer's
16-bit period counter, 12-bit row count (2,160 lines and 5 flush lines)
and 32-cycle minimum blanking are unchanged. ``tm_cyc`` stops at 2,047 in a
longer line, as in the base; the derivative's widths test runs one
3,836-pixel frame at a 2,118-cycle line period to cover that.

The derivative has 21 more registers than the base (one address bit in each
SRAM wrapper, one in the window, three in the clear delay, four in the
smoother and three width bits). Its first synthesis gave 32,039 standard
cells (the base: 32,084; the difference is within the spread between
runs).

SRAM read
---------

The 1024x64 gives its read data 7.31 to 7.44 ns after its clock at the slow
corner at realistic slew and load, 0.86 ns later than the 512x64, while its
setup and hold at the inputs are the 512x64's. In the base's budget
(section Clocking) that leaves about 0.1 ns for skew and wire at zero skew.
So every capture register stands in the fenced strip along its SRAM's pin
edge (section Floorplan), and each SRAM is clocked at least 0.45 ns ahead
of its capture registers' mean clock (the speed grade's lead step, section
Speed grade), which the address and data paths
into the SRAM (over 5 ns to spare) give up. No change of the read path in
the RTL was needed, so the latency constant stays 24.

Outline
-------

The arrangement is the base's (section Floorplan): two columns of five
strips, the raw line buffers and CR2 in the west column beside the pixel
input, the clear delay lines and CR0 and CR1 in the east column beside the
pixel output, each strip turned so that its pin edge faces a channel, and
the logic between the columns in data-flow order with the smoothing loop in
its placement region. It keeps the SRAM buses' wires inside the channels
and the central area, the pins on the base's edges and the base's grid, in
which each Metal5 strap over an SRAM crosses its upright Metal4 supply
stripes.

Strips turned by 90 degrees in rows along the north and south edges would
leave a west-to-east band for the logic and might give a smaller die (a
band of about 300 um between two rows of 784.48 um gives a die about 1.93 mm
high, about 6.0 mm2 at 1.6:1), but their pin edges face east or west, so every
bus turns into the band through vertical channels between strips, and
their Metal4 stripes run parallel to the Metal5 straps, which then make no
vias with them. That arrangement needs a grid of its own and was not
tried.

A column holds five strips of 336.46 um and two stacked pairs with a 1.8 um
gap (1,686.1 um). The channels were found at global routing, on the
derivative's netlist (runs ``uhd_outline``): channel 2, which carries the
most wires (E2: the CR0 and CR1 words and the pixel output), overflowed at
117 um and routed at 132 um; channels 1 and 3 routed at 98 and 76 um. With
those, 529 rows of 3.78 um give a core 1,999.62 um high. The die takes the
base's 30.24 um margins, so it is 2,060.10 um high, and at 1.56:1 (inside
the limits of 1.55 to 1.65) 6,569 sites of 0.48 um give a core 3,153.12 um
wide.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 3,153.12 x 1,999.62 um (529 rows, 6,569 sites), from (30.24, 30.24)
   * - die
     - 3,213.60 x 2,060.10 um, 6,620,337 um2 (1.66 times the base's), 1.560:1
   * - channels W1/E1, W2/E2, W3/E3
     - 98.24, 132.26, 75.60 um
   * - SRAM columns
     - x = 30.24 and 2,398.56 um
   * - central area
     - 1,583.84 um wide
   * - starting utilization
     - 50.2 % (cells, taps and SRAMs over the core)

The outline is fixed at the derivative's RTL freeze.

Pins, grid and tree
-------------------

The pins stand on the base's edges in the base's order (section Floorplan):
the pixel input with ``pix_clk`` and ``pix_rst_n`` on the west edge beside
W2, the pixel output on the east edge beside E2, and the register port,
``hclk``, ``hresetn`` and the test ports on the south edge, centred between
the columns at the base's 6.0 um pitch. The grid is the base's: Metal1
rails, Metal5 straps across the core and every 20 um over each SRAM,
TopMetal1 straps as the supply pins, TopMetal2 left to the chip.

The tree is the speed grade's kind, as the compact derivative's (section
Compact derivative, Clock tree): repeaters every 300 um, leaves of at most
six loads, the SRAM leads above, weak drivers sized after the tree and in
the routed timing ECO, which repairs hold to 0.1 ns.

UHD power recovery
==================

From release 1.5 the UHD derivative is clock-gated bank by bank, for at
most 63.6 mW on the bench's workload at the same rate, 90 % of release
1.4's 70.7 mW. Function, outline, pins, grid, clocks, modes, budgets and
latency are release 1.4's. The gates are a patch of their own
(``uhd/gating.patch``), applied after the widths patch, so release 1.4's
RTL stays at hand for the lockstep run below. The derivative's RTL was
frozen again at commit e7840c4, which added that patch.

Where the power goes
--------------------

Release 1.4 clocks every register but the smoother's on every cycle. Its
power on the workload (run ``full_11``), split by ``scripts/power_split.py``
from the sign-off's per-instance report, is given below against release
1.5's (run ``uhd_gated_3``). A free-running ``pix_clk`` register whose data never
changes takes 4.91 uW for its clock pin alone, an ``hclk`` register 2.16 uW.

.. list-table:: Power by group (mW), workload and estimated at the product's line timing
   :header-rows: 1

   * - Group
     - Release 1.4
     - Release 1.5
     - Release 1.4, product
     - Release 1.5, product
   * - Registers
     - 29.88
     - 23.64
     - 31.15
     - 25.50
   * - SRAM macros
     - 21.88
     - 19.41
     - 26.90
     - 23.87
   * - Clock network
     - 8.68
     - 7.08
     - 8.68
     - 7.30
   * - Other logic
     - 10.25
     - 9.38
     - 12.60
     - 11.53
   * - Total
     - 70.70
     - 59.51
     - 79.33 (est.)
     - 68.21 (est.)

The workload (the bench's ``workload`` test) has lines of 128 active
cycles and 32 of blanking, so 20 % of its cycles are blanking, against
1.6 % in the product (1,920 active cycles and 32 of blanking). The product
figure is an estimate from the same report: a gated bank and the clock
buffers below its gate are scaled with its gate's enable share at the
product's timing, a free-running register keeps its clock part and scales
the rest, and logic and SRAMs scale with the share of active cycles
(0.984 against 0.8). The estimate leaves out vertical blanking and events
once a frame, and it takes no idle part for the SRAMs and the logic.

.. list-table:: Power by unit (mW), workload; registers and SRAMs by instance name, logic and clock buffers at the top level
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Release 1.5
   * - u_sram_lb0 to lb3
     - 14.42
     - 11.97
   * - u_sram_cr0, cr1
     - 6.77
     - 5.81
   * - u_sram_cd0 to cd2
     - 5.91
     - 3.33
   * - u_sram_cr2
     - 2.27
     - 1.89
   * - u_xfer
     - 1.18
     - 0.12
   * - u_regs
     - 0.33
     - 0.03
   * - u_window
     - 3.18
     - 2.88
   * - u_interp
     - 5.83
     - 5.41
   * - u_smoother
     - 5.35
     - 5.30
   * - u_recombine
     - 3.99
     - 3.95
   * - u_clear_delay, u_upsample, u_timer, resets
     - 2.54
     - 2.47
   * - top level: clock tree, repair buffers, logic
     - 18.93
     - 16.36

Banks and enables
-----------------

Each bank below is clocked through its own ``rccb_clock_gate``, the kit's
latch-based gate with ``test_mode`` on its test input, as the smoother's
is. Its enable is every cycle whose load is used later, derived from the
RTL. The shares are measured on the workload (``make uhd-gate-duty``): a
cycle is active when it lies in the 128-cycle span of its line in which
that gate is most often enabled, which is the span its stage takes after
the line start. Every other cycle is blanking.

.. list-table:: Gated banks, enable shares on the workload and saving (mW) with the clock buffers below each gate
   :header-rows: 1

   * - Gate
     - Bank
     - Registers
     - Clock
     - Enable
     - Active lines
     - Blanking
     - Saving
     - Saving, product
   * - ``u_write_gate`` of LB0 to LB3
     - ``din_q``
     - 4 x 64
     - pix_clk
     - ``req_en & req_we``
     - 12.1 %
     - 0.0 %
     - 1.499
     - 1.433
   * - ``u_capture_gate`` of LB0 to LB3
     - ``rdata_q``
     - 4 x 56
     - pix_clk
     - ``read_done_q``
     - 50.0 %
     - 1.1 %
     - 0.748
     - 0.562
   * - ``u_write_gate`` of CD0 to CD2
     - ``din_q``
     - 3 x 64
     - pix_clk
     - ``req_en & req_we``
     - 15.8 to 16.2 %
     - 0.0 %
     - 1.247
     - 1.224
   * - ``u_capture_gate`` of CD0 to CD2
     - ``rdata_q``
     - 3 x 56
     - pix_clk
     - ``read_done_q``
     - 16.2 to 16.5 %
     - 0.1 to 0.2 %
     - 0.911
     - 0.861
   * - ``u_write_gate`` of CR0 and CR1
     - ``din_q``
     - 2 x 64
     - pix_clk
     - ``req_en & req_we``
     - 12.0 %
     - 0.0 %
     - 0.703
     - 0.664
   * - ``u_capture_gate`` of CR0 and CR1
     - ``rdata_q``
     - 2 x 64
     - pix_clk
     - ``read_done_q``
     - 48.9 %
     - 0.6 %
     - 0.438
     - 0.336
   * - ``u_write_gate`` of CR2
     - ``din_q``
     - 64
     - pix_clk
     - ``req_en & req_we``
     - 24.1 %
     - 0.2 %
     - 0.347
     - 0.324
   * - ``u_capture_gate`` of CR2
     - ``rdata_q``
     - 30
     - pix_clk
     - ``read_done_q``
     - 24.2 %
     - 0.2 %
     - 0.140
     - 0.125
   * - ``u_xfer.u_transfer_gate``
     - transfer registers
     - 127
     - hclk
     - ``commit_clear``
     - once a frame
     - —
     - 0.275
     - 0.275
   * - ``u_xfer.u_shadow_gate``
     - pixel shadows
     - 127
     - pix_clk
     - ``load_q``, reset
     - once a frame
     - —
     - 0.628
     - 0.634
   * - ``u_xfer.u_status_gate``
     - status transfer
     - 18
     - pix_clk
     - ``send``
     - once a frame
     - —
     - 0.085
     - 0.085
   * - ``u_xfer.u_count_gate``
     - frame count
     - 16
     - pix_clk
     - ``ev_frame_done``, reset
     - once a frame
     - —
     - 0.076
     - 0.076
   * - ``u_regs.u_settings_gate``
     - settings registers
     - 127
     - hclk
     - a settings write, reset
     - on writes
     - —
     - 0.275
     - 0.275
   * - ``u_regs.u_count_gate``
     - frame count
     - 16
     - hclk
     - ``st_update``, reset
     - once a frame
     - —
     - 0.033
     - 0.033
   * - ``u_window.u_window_gate``
     - ``win_q``
     - 308
     - pix_clk
     - ``col_valid_q | shift_q``
     - 100.0 %
     - 5.1 %
     - 0.402
     - 0.047
   * - ``u_recombine.u_output_gate``
     - output register
     - 72
     - pix_clk
     - ``out_enable | out_valid``, reset
     - 96.2 %
     - 3.1 %
     - 0.088
     - 0.004

The write data register loads with the request registers, so its gate
takes the request's write (``req_en & req_we``). The macro reads its data
pins on writes alone. The address register changes on every access,
since reads and writes alternate with different addresses (the clear delay
reads word a and writes word a-5 in the next cycle), so it stays on the
free-running clock. The capture register is clocked in the cycle in which
a read completes (``read_done_q``, the read request one cycle late). The
macro holds its output through writes and idle cycles, so the register
holds what it would have captured. The gate keeps a multiplexer out of the
slow read path, where an enable on the register could not.

The window loads its first column a cycle before it shifts and mirrors the
last column a cycle after column valid falls, so its gate takes column
valid or shift. The output register loads zeros in the cycle after its
enable falls, so its gate takes the enable or ``out_valid``, the enable one
cycle late. The settings transfer is clocked on its copy
(``commit_clear``), the pixel shadows on their load, the status transfer on
its send, and the frame counts and the register file's settings on their
update or write. The gates of registers with an asynchronous reset are
also open while that reset is asserted, because a two-state simulator
takes a reset held from time zero only at a clock edge. In shift mode
``test_mode`` opens every gate, and every gated register is in a scan
chain.

.. list-table:: Gates and gated registers by unit
   :header-rows: 1

   * - Unit
     - Gates
     - Gated registers
   * - SRAM wrappers (ten)
     - 20
     - 1,190
   * - settings transfer ``u_xfer``
     - 4
     - 288
   * - register file ``u_regs``
     - 2
     - 143
   * - window ``u_window``
     - 1
     - 308
   * - recombination ``u_recombine``
     - 1
     - 72
   * - chroma smoother ``u_smoother`` (since the base)
     - 1
     - 1,495

The address registers (10 bits each), the request registers and the
pipeline's stages outside the window and the output register stay on the
free-running clock. A line buffer's write data changes once in eight
cycles and two of the three clear delay lines are idle in any one line, so
the SRAM banks save within active lines. The window and the output
register save only in the blanking.

Budget
------

The 7.1 mW needed at the workload is budgeted from savings within active
lines. There the new gates save 5.61 mW (write data 2.92, capture 1.59,
settings 1.09 mW), and the SRAM macros 2.47 mW more, because their data
pins no longer follow the write data bus on reads: 8.1 mW in all. The
window and the output register save 0.49 mW, almost all of it in the
blanking, which the product keeps little of. The whole saving is 11.18 mW
at the workload (70.70 to 59.51 mW) and an estimated 11.13 mW at the
product's timing (79.33 to 68.21 mW).

Proof
-----

Gating must give bit-identical outputs. The equivalence tool proves the
gated units against release 1.4's wherever a gate stands for an enable
(the settings transfer and the register file, ``make uhd-gating-equivalence``). The SRAM wrappers and the window do not prove that way, because
their gated registers hold other values in idle cycles at the units'
ports. The whole engine is therefore run in lockstep with release 1.4's
RTL (``make uhd-lockstep``): both engines under the derivative's bench, on
every bench test, every output compared on every edge of both clocks and
on every change. A copy with the window's gate on column valid alone fails
it in 10 of 11 tests (``make uhd-lockstep-test``).

An enable stuck open changes no output. The gates' own probes
(``uhd/rccb_gate_probes.sv``, a second extra bench) hold each gate's clock
against a reference that does not read its enable: the macro's own
accesses for the SRAM gates, ``out_valid`` for the output register, the
register port's writes for the settings registers, and the expected frames
and the ports for the others, both ways, outside reset and test mode.

Layout
------

The layout is release 1.4's outline, pins, grid and channels. After global
placement each gate is moved to the centre of its registers, at most
31.1 um from it after legalization in release 1.6 (run ``full_17``;
release 1.5: 31.5 um), and the tree is built below it with leaves of at
most six loads. Every gate's enable meets its setup at the slow corner,
by at least 2.82 ns in release 1.6 (release 1.5: 3.75 ns). The tables
below are release 1.5's; release 1.6's figures are in the project's
table of targets and results and in *RCCB engine integration*, UHD
derivative. Each SRAM's clock is taken above the
gate of its capture registers: the lead step passes that gate and joins
only a net above it, and the lead is measured to the gated capture
registers' clock.

.. list-table:: Clock tree, release 1.5 (run ``uhd_gated_3``)
   :header-rows: 1

   * - Figure
     - Value
   * - registers behind the 28 new gates; behind the smoother's
     - 2,001; 1,495
   * - pix_clk insertion, mean, slow / typical / fast
     - 2.219 / 1.394 / 0.942 ns (release 1.4: 2.271 / 1.428 / 0.969)
   * - hclk insertion, mean, slow / typical / fast
     - 0.863 / 0.549 / 0.371 ns (release 1.4: 0.533 / 0.349 / 0.247)
   * - pix_clk skew, slow / typical / fast
     - 0.255 / 0.141 / 0.081 ns (release 1.4: 0.198 / 0.141 / 0.119)
   * - hclk skew, slow / typical / fast
     - 0.015 / 0.022 / 0.029 ns
   * - SRAM lead over the gated capture registers, least of ten, mean / earliest register
     - 0.511 / 0.508 ns (CD1; release 1.4: 0.482 / 0.424)
   * - loads on a leaf, largest; free leaf places, pix_clk and hclk
     - 6; 3,400 and 131
   * - gate to the centre of its registers, largest
     - 31.5 um
   * - enable setup slack of a gate, least, slow
     - +3.753 ns (``u_xfer.u_shadow_gate``)

.. list-table:: SRAM clock lead over the gated capture registers at the slow corner (ns), release 1.5
   :header-rows: 1

   * - SRAM
     - Mean
     - Earliest register
   * - LB0
     - 0.518
     - 0.513
   * - LB1
     - 0.651
     - 0.644
   * - LB2
     - 0.553
     - 0.547
   * - LB3
     - 0.521
     - 0.514
   * - CD0
     - 0.520
     - 0.508
   * - CD1
     - 0.511
     - 0.508
   * - CD2
     - 0.547
     - 0.542
   * - CR0
     - 0.537
     - 0.529
   * - CR1
     - 0.686
     - 0.674
   * - CR2
     - 0.511
     - 0.509

The hclk tree's insertion rose by 0.33 ns at the slow corner, because the
register file's settings registers and the transfer registers now sit
below their gates; the chip balances to the new timing models.
