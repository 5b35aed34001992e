.. ===========================================================================
.. specification.rst   Gummite-DDE design specification
.. ===========================================================================

============================
Gummite-DDE specification
============================

1. Design
=========

Gummite-DDE is a detail-enhancement compressor for the merged HDR frames of a
1920x1536 MWIR thermal sensor at up to 240 frames/s. It splits every frame
into a base layer and a detail layer with a bilateral grid, compresses the
base through a tone curve and amplifies the detail. The method follows the
two-scale decomposition of Charoensak and Sattar, *FPGA design of a real-time
implementation of dynamic range compression for improving television
picture*, section 4, but works on linear counts instead of logarithms, and
replaces the direct bilateral filter of their section 6 by a coarse grid.

The block is one flat ASAP7 hard block, `gummite_dde`, clocked by
`clk_core` at 1.0 GHz. It holds about 50,000 standard cells and twelve SRAM
macros. Each frame is splatted into the grid while it streams through. Each
vertex row is normalized and blurred as soon as it is complete, and the next
frame is sliced against the finished grid. The base passes through a tone
curve built from the grid's histogram, and the cored and amplified detail is
added back.

The ports, registers and stream rules are specified in the interface
document (*Gummite-DDE interface*). This document specifies the arithmetic,
the memories, the pipeline, the clocking and the physical plan.

2. Parameters and derived sizes
===============================

The sizes below follow from the frame geometry. `R` is the top-level
parameter `RANGE_VERTICES` (8, legal 6 to 8).

=============================  =======================  ====================
Quantity                       Rule                     At 1920x1536, R = 8
=============================  =======================  ====================
Grid pitch                     96 pixels                96
Vertex columns `NX`            (W-1) div 96 + 2         21
Vertex rows `NY`               (H-1) div 96 + 2         17
Range vertices                 R                        8
Spatial vertices               NX * NY                  357
Grid vertices                  NX * NY * R              2,856
Band `j`                       lines 96j to 96j+95      16 bands
Finisher reads per row         4 * ceil(NX/2)           44
Slice words per row            NX                       21
Finisher accesses per frame    NY * (reads + words)     1,105
Pixel cycles per frame         W * H                    2,949,120
=============================  =======================  ====================

W is the configured frame width and H the configured height.

3. Number formats
=================

Every datapath value is an unsigned integer unless stated. The formats are
given in the following table, with the number of bits and the scale.

===============================  =====  ====================================
Value                            Bits   Meaning
===============================  =====  ====================================
Pixel `p`                        16     linear sensor counts
Range low `L`                    16     0 to 65,534
Range span `S`                   16     1 to 65,535 as written
Effective span `SE`              16     min(S, 65,535 - L), set at frame start
Range scale `K`                  27     floor((R-1) * 2^24 / SE)
Range coordinate `r8`            11     range index with 8 fraction bits
Range index `ri`, fraction `fr`  3, 8   r8 >> 8 and r8 & 255
Spatial offsets `fx`, `fy`       7      position mod 96
Tent weights `ax`, `ay`          7      0 to 96, units of 1/96
Range weights `ar`               9      0 to 256, units of 1/256
Spatial weight `n`               11     0 to 1,024, units of 1/1,024
Corner weight `w`                11     0 to 1,024, units of 1/1,024
Vertex weight                    24     sum of `w`, 10 fraction bits
Vertex sum                       40     sum of `w * p`
Vertex value `v`, blurred `b`    16     counts
Histogram bin                    22     whole pixels
Histogram plateau `P`            22     whole pixels
Curve knot `C[k]`                16     counts, k = 0 to 63
Noise gate `G`                   16     counts
Detail gain `A`                  8      unsigned 4.4
Detail `d`                       17     signed, p - base
Scaled detail                    22     signed
===============================  =====  ====================================

4. Algorithm
============

Every division below rounds toward zero, and every right shift of a signed
value rounds toward minus infinity. The Python reference model in `model/`
follows these rules bit for bit.

4.1 Range coordinate
--------------------

A range mapping is the triple `(L, SE, K)`. It is fixed at frame start from
the configuration registers, and the mapping of a frame stays with that
frame's grid. For a pixel `p`::

    q  = min(max(p, L), L + SE) - L
    r8 = min((q * K) >> 16, 256 * (R - 1) - 1)
    ri = r8 >> 8            (0 to R-2)
    fr = r8 & 255

The level of range vertex `r` is `level(r) = L + (r * SE) div (R - 1)`.

4.2 Splat
---------

A pixel at column `x` and line `y` of the frame lies in grid cell
`(cx, cy) = (x div 96, y div 96)` with offsets `fx = x mod 96` and
`fy = y mod 96`. Its tent weights are::

    ax[0] = 96 - fx     ax[1] = fx
    ay[0] = 96 - fy     ay[1] = fy
    ar[0] = 256 - fr    ar[1] = fr
    n[i][j]    = (ax[i] * ay[j] * 7282) >> 16
    w[i][j][k] = (n[i][j] * ar[k]) >> 8

The pixel adds `w[i][j][k]` to the weight and `w[i][j][k] * p` to the sum of
vertex `(cx + i, cy + j, ri + k)`, for `i, j, k` in 0 and 1, using the frame's
own range mapping. The eight corners fall into eight different splat banks
(section 5.1). A pixel at `x >= W`, which only a line longer than the
configured width can carry, adds nothing.

4.3 Grid finisher
-----------------

Vertex row `j` is complete at the end of band `j`, and the last band of a
frame completes rows `NY - 2` and `NY - 1`. The finisher takes complete rows
in order. For each vertex `(X, j, r)` with weight `Wt` and sum `Sm`, the
vertex is empty when `Wt = 0`, and::

    v = level(r)     if empty
    v = Sm div Wt    otherwise

The blur uses a [1 2 1] kernel along x and then along range. A tap that is
empty or outside the grid is replaced by the centre value, and an empty
centre keeps its own level::

    t(X') = v(X', r)  if 0 <= X' < NX and (X', r) is not empty, else v(X, r)
    bx    = (t(X-1) + 2 * v(X, r) + t(X+1) + 2) >> 2      (non-empty centre)
    bx    = level(r)                                     (empty centre)

    u(r') = bx(X, r') if 0 <= r' < R and (X, r') is not empty, else bx(X, r)
    b     = (u(r-1) + 2 * bx(X, r) + u(r+1) + 2) >> 2      (non-empty centre)
    b     = level(r)                                     (empty centre)

The `R` blurred values of spatial vertex `(X, j)` form one slice word, value
`r` in bits `16r+15` to `16r`, written to the back frame slot of the slice
banks. Each vertex then adds `Wt >> 10` to histogram bin `b >> 10`.

A flat area whose pixels all have one value `V` gives `v = V` at every
vertex that it gives weight to, and `b = V` after the blur. The weight floor
of section 4.2 can leave an outer vertex of a narrow last cell column or row
empty, at its own level, so a flat frame is sliced exactly to `V` wherever
all four spatial corners of the pixel carry weight. At 1920x1536 every
vertex does, and a flat frame shows no detail.

4.4 Tone builder
----------------

When the last row of a frame is finished, the tone builder reads the 64
bins `h[i]` in order, zeroes each as it reads it, and forms::

    c[i] = min(h[i], P)
    T    = c[0] + ... + c[63]
    C[k] = ((c[0] + ... + c[k]) * 65535) div T        when T > 0

The 64 knots `C[k]` and an identity flag (set when `T = 0`) go into the back
curve buffer, which becomes the front curve when the frame completes.

4.5 Slice
---------

The slice uses the grid of the previous complete frame, that grid's range
mapping and that frame's curve. A pixel is sliced at `xs = min(x, W - 1)`,
which holds a long line's extra pixels at the last column. With `ri`, `fr`
from the grid's mapping and `V[i][j][r]` the value of vertex
`(cx + i, cy + j, r)`::

    X[j][k] = V[0][j][ri+k] * ax[0] + V[1][j][ri+k] * ax[1]     (23 bits)
    Y[k]    = X[0][k] * ay[0] + X[1][k] * ay[1]                 (30 bits)
    Z[k]    = (Y[k] * 58255) >> 29                              (16 bits)
    base    = (Z[0] * ar[0] + Z[1] * ar[1]) >> 8

The factor 58,255 / 2^29 is 1/9,216 to within 1.4e-5, and leaves `Z = V`
exactly when all four corners hold `V`.

The base is the pixel itself (`base = p`) until a first frame has completed
after reset, and in every frame whose width or height differs from those of
the frame that built the grid. The curve still applies, so such a frame
gives `curve(p)`.

4.6 Enhance
-----------

The output pixel is::

    d    = p - base                                   (signed)
    e    = 0                  if |d| < G
    e    = (d * A) >> 4       otherwise              (signed, floor)
    out  = min(max(curve(base) + e, 0), 65535)

With the identity flag set, `curve(t) = t`. Otherwise, with `k = t >> 10`,
`f = t & 1023`, `lo = 0` for `k = 0` and `lo = C[k-1]` above::

    curve(t) = lo + (((C[k] - lo) * f) >> 10)

Until a first curve has been built after reset, the identity curve is used.

5. Memories
===========

All twelve macros are the ASAP7 platform's fake memories behind project
wrappers. Their timing views are typical only, so every figure through them
is an estimate and carries a 10% derate.

========================  ========================  =====  ==================
Memory                    Macro                     Count  Size (um)
========================  ========================  =====  ==================
Splat bank                fakeregfile_128x64 (1R1W)  8     8.36 x 33.60
Slice bank                fakeram_256x128 (1RW)      4     16.72 x 84.00
========================  ========================  =====  ==================

5.1 Splat banks
---------------

Splat bank `k = 4 * (Y & 1) + 2 * (X & 1) + (r & 1)` holds vertex
`(X, Y, r)` at address `64 * slot + 4 * (X >> 1) + (r >> 1)`. The word is
`{sum[39:0], weight[23:0]}`. Each bank holds two vertex rows of its y
parity, one in each slot. Row `Y` uses `slot = base[Y & 1] ^ ((Y >> 1) & 1)`,
where the two slot bases are kept per parity. When a frame completes, each
base toggles if the frame had an odd number of rows of its parity, so the
slots continue across frames. An aborted frame leaves the bases unchanged.

A pixel's read of a bank and its write of the updated word one cycle later
form the accumulate loop. The register file returns the old word when a
location is read in the cycle it is written, so when two successive updates
of a bank hit one address, the loop forwards its own last result in place of
the read data. The forward compare uses the registered addresses.

The finisher reads a row word in a bubble's read slot and writes zero to it
in the same bubble's write slot one cycle later. The read data passes the
same forward mux, because at the read edge the write port still carries the
previous pixel's update. The zero write also becomes the loop's last result.

5.2 Slice banks
---------------

Slice bank `s = 2 * (Y & 1) + (X & 1)` holds spatial vertex `(X, Y)` at
address `128 * frame_slot + 11 * (Y >> 1) + (X >> 1)`. The front slot holds
the grid being read and the back slot the grid being written. They swap when
a frame completes. An aborted frame's back slot is used again by the next
frame. The four spatial corners of a pixel always lie in four different
banks, so every pixel reads each bank once.

6. Pipeline
===========

6.1 Stream front end and bubbles
--------------------------------

A beat is taken into the input register slice, and the serializer sends its
four pixels to the pipeline head in four cycles. The internal pipeline never
stalls. Every stage carries a valid bit. A finisher access or a splat clear
is a bubble inserted at the head in place of a pixel, and carries its
operation down the pipeline to the memory port that it needs. Pixel order is
kept, so a finisher read of a row always follows the last pixel that updates
the row.

Flow control works by credits. A pixel beat is taken at the input only when
the output FIFO is sure to have room for it.

6.2 Stage table
---------------

The slice and enhance path sets the latency. The stages are given in the
following table, counted in cycles from the input handshake.

=======  ==================================================================
Stage    Work
=======  ==================================================================
0        input register slice
1 to 4   serializer, pixels 0 to 3 of a beat, to the pipeline head
P0, P1   range coordinate multiplies; slice addresses from position alone
P2, P3   slice bank read, data registered at the macros
P4       range selection of two values from each word
P5 - P9  x, y and range interpolation
P10-P13  detail, coring and gain, in parallel with curve knot selection and
         interpolation
P14      sum and clamp
+3       gatherer, output FIFO, output register slice
=======  ==================================================================

This gives 23 cycles from input handshake to output handshake for the last
pixel of a beat, one cycle within the bound of 24. The splat path runs in
parallel from the same coordinates and does not limit latency.

6.3 Throughput
--------------

The head takes one pixel per cycle, less one cycle per finisher access. At
1920x1536 the finisher makes 1,105 accesses per frame, so a frame takes
2,950,225 cycles of pixel flow, which is 339 frames/s at 1.0 GHz against the
required 240.

With frames back to back, rows 0 to `NY - 3` are finished inside the frame,
and the last two rows during the frame-start hold-off. From the frame-start
handshake to the handshake of its last beat a frame then takes
`4 * (beats - 1) + 65 * (NY - 2)` cycles, 2,950,091 at 1920x1536. The
hold-off of section 6.4 follows, so the frame period is 2,953,955 cycles,
338.5 frames/s.

6.4 Frame-start hold-off
------------------------

The grid and curve of a frame apply from the next frame start. A frame-start
beat waits at the input until the finisher has taken the last two rows, the
tone builder has built the curve and the front and back buffers have swapped.
Counted from the handshake of the frame's last beat, the hold-off is::

    T_row  = 16 * NX * ceil(R/2) + 2 * R + 21    (+1 when NX is even)
    T_tone = 1,094
    hold-off = 10 + (2 * T_row - 2) + T_tone

The 10 cycles cover the serializer's last pixel, the two row starts, the
tone start, the swap and the registered TREADY. At 1920x1536 and `R = 8`
(`T_row` = 1,381) the hold-off is 3,864 cycles. Vertical blanking of at
least that length avoids it.

7. Units
========

Each unit is one module in its own file. The units, in stream order, are
given in the following table.

===================  ======================================================
Module               Function
===================  ======================================================
stream_input         input register slice, beat decoding, configuration
                     packets, frame and line tracking, serializer, bubble
                     insertion, `s_axis_tready`
config_registers     written and shadow registers, clamping, range scale
frame_control        frame open and close, abort, splat clear, slot
                     pointers, grid and curve swap, frame-start hold-off
coordinates          positions, cell offsets, both range coordinates
splat                corner weights and weighted values
accumulate           one read-add-forward-write loop (eight instances)
grid_finisher        row read-out and clear, divide, blur, slice words,
                     histogram updates
tone_builder         histogram, plateau clip, cumulative sum, curve
                     buffers
slice                slice bank addressing, range selection, interpolation
enhance              detail, coring, gain, curve, sum and clamp
stream_output        gatherer, output FIFO, credits, output register slice
serial_divider       shared restoring divider design
splat_bank           wrapper of fakeregfile_128x64
slice_bank           wrapper of fakeram_256x128
clock_gate           wrapper of the ICG cell
reset_sync           two-stage reset synchronizer
===================  ======================================================

8. Clocks, reset and test
=========================

There is one functional clock, `clk_core`, at 1.000 ns. `rst_n` is
asynchronous at the port. It passes the two-stage synchronizer, whose output
resets the control registers synchronously. Datapath registers have no
reset. The synchronized reset is ORed into every clock gate's enable, so
that gated control registers take their reset values.

Clock gates (ICG cells, test enable on `scan_en`) stop the finisher, the
tone builder, the histogram, the back curve, the configuration registers and
the blur window when idle.

Every flip-flop is a mux-D scan flip-flop on one of sixteen chains of equal
length, stitched by placement. The chains invert, because the ASAP7 scan
flip-flop has only an inverted output. In mode `shift`, `scan_en` is 1 by
case analysis and `scan_clk` runs at 100 MHz on port `clk_core`.

9. Floorplan
============

The outline is a rectangle of 2:1, sized at 54% starting utilization
(standard cells with scan flops, taps and macros over the core) from the
netlist of the frozen RTL. The RTL was frozen at commit 39db5fd with
`RANGE_VERTICES` = 8, and the outline's figures are in section 11. An RTL
change after the freeze needs a reason from a report, a review or a
failing test.

The regions are given in the following table, seen from above with south at
the bottom.

======================  =====================================================
Region                  Contents
======================  =====================================================
South band, west half   input pins, stream input, coordinates, splat weights
North-west              eight splat banks in two rows of four, as
                        face-to-face pairs around two channels that hold the
                        accumulate loops, with a 20 um band of logic between
                        the rows to spread their power
Centre                  grid finisher, histogram and tone builder
North-east              four slice banks upright, as face-to-face pairs
                        around two channels that hold range selection and x
                        interpolation
South band, east half   y and range interpolation, enhance, curve registers,
                        stream output, output pins
======================  =====================================================

Macros stand in R0 or MY only, so that their M4 pins stay on track, and
their pin edges face the channels, never the south edge. Both streams use
the south edge, the input under the west half and the output under the east
half, in the order of the pin order file. Clock, reset, scan and
`frame_error` pins use the west edge. Signals route on M1 to M7.

10. Power grid
==============

M8 and M9 carry the power mesh, fed from bumps over the macro band. M5 to
M7 straps run over the register files and down to the macros' M4 supply
pins and the cell rails. The static drop limit is 2% of the supply on each
rail, 14 mV at the typical corner's 0.7 V.

The workload draws about 88 mW at the typical corner, 125 mA a rail, of
which the eight register files take 5.5 mW each by their views and the
specification's 1.2 mW, and each slice SRAM 2.8 mW. Half of the current is
therefore drawn in the north-west quarter of the block. The grid is sized
from the following figures.

==========================  ===========================  ============================
Item                        Choice                       Reason
==========================  ===========================  ============================
Bump pads                   16 um, VDD and VSS in a      each net's bumps interleave
                            checkerboard                 with the other's
Bump pitch along a row      21.6 um (10 rows of cells    eleven bumps a row, a bump
                            and 450 M4 tracks)           of each net over every
                                                         register-file pair
Bump rows                   43.2 um apart, the first     both rows lie over the
                            21.6 um below the north      macro band, as the plan
                            core edge                    asks
M8, M9 straps               1.6 um wide, 1.0 um apart,   the kit's widest strap
                            5.4 um pitch a net           (2.0 um) less margin; the
                                                         mesh's sheet resistance is
                                                         0.4 * 5.4 / 1.6 = 1.35 ohm
                                                         a square a layer
Alignment                   bump pitch = 4 * strap       every bump pad covers three
                            pitch                        straps of its own net
==========================  ===========================  ============================

The first routed layout had the same bump rows with one bump of each net
every 43.2 um and straps every 21.6 um (5.4 ohm a square). Its drop was
6.2% on VDD, beside the register files on the west edge, and 28 mV even
under a bump. With the grid above the sign-off drop is 1.92% on VDD and
1.54% on VSS in run 3 of the run table. The memories' power comes from their
typical-only views and the specification's per-macro figures, so the drop
is an estimate. A chip top adds its own drop, so its share of the budget
must come from the chip's total.

11. Figures
===========

The figures below come from the runs named in the README.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Latency, input to output handshake   23 cycles
Frame-start hold-off, 1920x1536      3,864 cycles
Frame period, back to back           2,953,955 cycles (338.5 frames/s)
Die, fixed at RTL freeze             243.486 x 123.930 um, 30,175 um2
Core                                 239.166 x 119.610 um, 2.00:1
Starting utilization                 53.91% (cells with scan, taps, macros)
RANGE_VERTICES                       8 (45,186 cells; 43,832 at 6)
===================================  ==========================================
