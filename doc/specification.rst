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
Finisher reads per row         ceil(R/2) * ceil(NX/2)   44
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
empty, at its own level, while the slice still weights it. In the base and
ECO revisions (release 1.0) a flat frame whose width or height is not a
multiple of 96 therefore shows detail near that edge. A value outside the
configured range shows the most, because the level lies far from it: at
16x2 with low 0, span 1 and value 65,535 the base is 148 counts off, and the
output of the 8x2 frame at value 0 with low 60,000 and span 5,000 is 2,161
counts off its curve value. At 1920x1536 every weighted vertex has weight,
and a flat frame shows no detail. The edge-fix revision fills these
vertices (section 4.3.1).

4.3.1 Edge fill
---------------

The edge-fix revision adds the edge fill below, and nothing else changes.
The last vertex column is the fill column when `W` is not a multiple of 96,
and the last vertex row is the fill row when `H` is not a multiple of 96.
In the x step an empty vertex of the fill column takes its left
neighbour's value when that neighbour is not empty, and keeps that value,
because it still counts as empty in the range blur. In the range step an
empty vertex of the fill column or the fill row that the x step did not
fill takes the x result of its range neighbour below, else of the one
above, when that neighbour is not empty or was filled along x::

    bx = v(X-1, r)     if (X, j) is in the fill column and (X-1, r) is not empty
    f(r') = (X, r') is not empty, or was filled along x
    b  = bx(X, r-1)    else, in the fill column or row, if r > 0 and f(r-1)
    b  = bx(X, r+1)    else, in the fill column or row, if r < R-1 and f(r+1)
    b  = level(r)      otherwise

A vertex with weight, and every tap of one, follows the rules above
unchanged, and an empty vertex adds nothing to the histogram in either
revision. With the edge fill every vertex that the slice weights in a flat
frame holds `V`, at every legal width and height and for every value inside
or outside the range, so every output pixel of a flat frame after a
normally closed flat frame of the same value and size is `curve(V)`. The
model shows it over 8,977 sizes, every last cell width from 4 to 96 pixels
and last row height from 1 to 96 lines with one or two cells each way, at
27 values: the range fractions at which an outer vertex can stay empty, and
values below and above the range (`make sweep_flat`). Over the same sizes
and values release 1.0's worst base is 148 counts off, at 16x2.

When the width and the height are multiples of 96 there is neither a fill
column nor a fill row, so at 1920x1536 the edge-fix revision gives exactly
the output of release 1.0 for every input. Elsewhere an output pixel moves
only when its slice weights a filled vertex. The output pixels of the
release 1.0 case files that move in the edge-fix revision are given in the
following table, from `model/make_cases.py --revision edgefix --compare
tests/cases`. The rule puts each in a narrow last cell column or band,
whose pixels are the only ones that weight a fill vertex, or among the
extra pixels of a long line, which are sliced at the last column.

============  ======  =====  ============
Case          Pixels  Beats  Largest step
============  ======  =====  ============
config        265     223    43
surplus       0       0      0
abort         54      49     6
flat          0       0      0
plateau0      186     118    15
geometry      66      54     26
lines         81      29     2,957
reset         56      44     3
backpressure  43      37     9
============  ======  =====  ============

The workload's 3,072 line checksums are the same in both revisions.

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

========================  ==========================  =====  ==================
Memory                    Macro                       Count  Size (um)
========================  ==========================  =====  ==================
Splat bank                fakeregfile_128x64 (1R1W)   8      8.36 x 33.60
Slice bank                fakeram_256x128 (1RW)       4      16.72 x 84.00
========================  ==========================  =====  ==================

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
`4 * (beats - 1) + A * (NY - 2)` cycles, where
`A = ceil(R/2) * ceil(NX/2) + NX` is the number of finisher accesses per row
(65 at 1920x1536 and R = 8), 2,950,091 at 1920x1536. The hold-off of
section 6.4 follows, so the frame period is 2,953,955 cycles, 338.5
frames/s.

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
that gated control registers take their reset values. In the code-clip
revision it also gates `s_axis_tready`, `m_axis_tvalid` and `frame_error`
at the ports, which are then low from its first cycle (section 17.1).

Clock gates (ICG cells, test enable on `scan_en`) stop the finisher, the
tone builder, the histogram, the back curve, the configuration registers and
the blur window when idle.

Every flip-flop is a mux-D scan flip-flop on one of sixteen chains of equal
length, stitched by placement. The chains invert, because the ASAP7 scan
flip-flop has only an inverted output. In mode `shift`, `scan_en` is 1 by
case analysis and `scan_clk` runs at 100 MHz on port `clk_core`.

9. Clock structure
==================

9.1 Clock tree
--------------

The tree of `clk_core` is built on the placed design, after the scan enable
tree. The tree builder takes every register clock pin and the clock input of
every clock gate, with a target of 30 ps of skew and 60 ps of slew, and
builds a subtree below each gate. The twelve memories are taken off the
clock net first and hung on the finished tree (section 9.3). The clock
network is then held as built through all later timing repair.

The tree of the signed-off layout is given in the following table, as
measured in run 5 of the run table (`make clock_report`, script
`scripts/clock_report.tcl`). A level is one buffer or clock gate between the
`clk_core` port and the pin.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Register clock pins    10,073, at level 6 (7,548) or level 7 (2,525)
Memory clock pins      20 at levels 3 to 6 (each register file has a read
                       and a write clock)
Buffers                285: 80 BUFx12f, 68 BUFx8, 57 BUFx6f, 50 BUFx10, 15
                       BUFx16f (twelve of them the memories' own) and 15
                       smaller
Threshold voltage      138 LVT, 130 SLVT and 17 RVT buffers
Inverters              none
Clock gates            26 ICG cells (17 ICGx2, 6 ICGx3, 2 ICGx8DC, 1 ICGx1)
                       at levels 4 to 6
Wiring                 16.2 mm on 312 nets
=====================  ======================================================

The clock wiring by layer is given in the following table. Trunk nets drive
only tree cells, and leaf nets drive clock pins.

=====  ========  ========  =======
Layer  Trunk um  Leaf um   Share
=====  ========  ========  =======
M2         18     1,607    10.0%
M3         22     3,898    24.1%
M4        228     3,105    20.5%
M5        530     1,599    13.1%
M6      1,544     1,720    20.1%
M7      1,062       907    12.1%
=====  ========  ========  =======

The trunk runs on M5 to M7 for 92% of its 3.4 mm. The routing settings give
clock nets the layers M4 to M7, but the leaf nets, which end on the register
pins, have 43% of their 12.8 mm on M2 and M3.

9.2 Clock gates
---------------

The 26 clock gates are the ICG cells inside the clock gate wrapper. Each is
placed beside the registers that it gates, and together they gate 5,635 of
the 10,073 registers. They are given in the following table, with the
centre of each cell in um from the die's lower left corner.

=============================  ================  ===========  =====  =========
Gate instance in its unit      Unit              Place        Level  Registers
=============================  ================  ===========  =====  =========
u_bin_gate                     tone_builder      54, 16       4      1,408
u_front_gate                   tone_builder      131, 18      4      1,024
u_knot_gate                    tone_builder      129, 17      4      1,024
u_control_gate                 tone_builder      91, 40       4        287
u_prior_gate                   grid_finisher     108, 107     4        384
u_control_gate                 grid_finisher     81, 95       4        301
u_buffer_gate                  grid_finisher     56, 84       4        260
u_word_gate                    grid_finisher     122, 107     4        136
g_window[0] to [7],            grid_finisher     91 to 110,   5, 6   31 each
u_even_gate and u_odd_gate                       102 to 111
u_written_gate                 config_registers  97, 62       4        180
u_active_gate                  config_registers  99, 60       4        135
=============================  ================  ===========  =====  =========

The tone builder's gates sit in the southern third of the die, that of the
histogram bins in the west half and those of the front and back curves in
the east half. The grid finisher's gates sit in the north half, its sixteen
blur window gates within 20 um of each other. The configuration registers'
gates sit near the middle of the die.

9.3 Memory clocks
-----------------

The memories are taken off the clock net before the tree is built, because
the tree builder would give them a branch of their own, far ahead of the
registers that they exchange data with. Each memory then gets a BUFx16f
buffer at its clock pins. The buffer is fed from the net at the input of a
tree buffer within 20, 30 or 45 um whose arrival at the slow corner, with
the buffer's own delay, comes closest to 40 ps ahead of the registers' mean
arrival.

The plan asked for that lead of 40 ps so that fewer hold buffers would be
needed at the memory inputs. It was not reached, because no tap near the
memories arrives early enough. At the slow corner the leads range from 57 ps
early to 17 ps late, and three slice banks and three splat banks are late.
The 40 ps now stands only as the aim of the tap choice (the layout setting
`macro_clock_early`) and is not a property of the block.

The leads and the worst slack of the paths at each memory are given in the
following table (run 5). The lead is the registers' mean arrival less the
mean of the memory's clock pins, positive when the memory is early. Setup
slack is given at SS and hold slack at FF, in ps.

============  =====  =======  =======  ========  =========  =======
Memory        Level  Lead SS  Lead FF  Setup in  Setup out  Hold in
============  =====  =======  =======  ========  =========  =======
splat bank 0  5        -17.1    -16.6      61.2       61.2     16.1
splat bank 1  5        -16.5    -16.0      80.7       80.7     16.3
splat bank 2  4        +11.8     +2.5      68.8       68.8     17.5
splat bank 3  5        -14.4    -13.7      74.7       74.7     14.9
splat bank 4  4        +17.3     +7.4      61.0       61.0     18.0
splat bank 5  4        +17.8     +7.8      76.0       90.0     22.5
splat bank 6  3        +56.3    +35.5      68.5       68.5     39.6
splat bank 7  3        +57.0    +36.1      49.2       88.3     38.6
slice bank 0  5         +9.5     +6.0     541.5      683.0     16.0
slice bank 1  6        -14.3     -8.6     471.4      656.6     16.9
slice bank 2  6        -10.6     -8.1     438.6      673.7     19.7
slice bank 3  6        -10.2     -7.8     437.0      673.3     19.9
============  =====  =======  =======  ========  =========  =======

Setup and hold are met without the lead. Hold at the memory inputs is
closed by the flow's hold repair. The worst hold slack into a memory is
+14.9 ps at FF (splat bank 3, whose clock is 14 ps late), and sign-off
reports +13.7 ps for the same path. All hold buffers of the block take
1.64% of the cell area (run 4), well within the 10% limit of the ECO
revision. Setup at the memories hardly depends on the lead. Where the setup
slack into and out of a splat bank is the same, the worst path runs from
the bank's own read data through the accumulate loop to its own write data,
so both ends move with the bank's clock. The slice banks' data are
registered at their pins on both sides and have more than 430 ps of slack.
The tightest setup path at a memory, +49.2 ps at SS, ends at splat bank 7,
the earliest memory, and the block's worst setup path (+17.9 ps, run 4)
touches no memory.

9.4 Insertion delay and skew
----------------------------

The insertion delay from the `clk_core` port to each clock pin is given in
the following table for the three corners of run 5, in ps. Each arrival is
taken midway between the early and late arrival of the 5% derates, over all
10,073 register clock pins and the 20 memory clock pins. The skew is the
largest arrival less the smallest.

======  =========  =====  =====  =====  =====
Corner  Pins       Min    Mean   Max    Skew
======  =========  =====  =====  =====  =====
SS      registers  190.5  200.6  226.2   35.7
SS      memories   143.3  190.7  218.0   74.7
TT      registers  144.9  153.1  176.1   31.2
TT      memories   110.0  147.6  170.0   60.0
FF      registers  119.0  128.0  150.8   31.8
FF      memories    91.6  124.7  144.9   53.3
======  =========  =====  =====  =====  =====

The register skew of 35.7 ps at SS is above the 30 ps that the tree
builder was given, a target that it works to before routing.

The tree mixes three threshold voltages, because the tree builder was given
no buffer list and chose among every buffer that the flow allows, and the
clock gates are RVT. The flavours' delays do not scale alike from SS to FF,
and wire delay scales differently again, so the branches do not track. From
SS to FF the mean register arrival falls by a factor of 1.57, the earliest
by 1.60 and the latest by 1.50, and the skew falls only from 35.7 to 31.8 ps
(from 18% to 25% of the mean). The memory clock leads move by up to 21 ps
between the corners (section 9.3). The records do not separate the share of
the mix from that of the wires. A re-implementation would build the tree
from one flavour, LVT buffers and the kit's LVT clock gates, by giving the
tree builder an LVT buffer list and keeping clock cells out of threshold
voltage swaps, so that every branch scales alike. The low-power revision
does so, and its figures are given in section 15.3.

9.5 Scan enable tree
--------------------

Placement leaves `scan_en` buffered as a chain some twenty levels deep, so
the clock tree stage takes out its repeaters and builds a tree of its own
before the clock tree. The 10,099 scan enable pins (10,073 scan flops and
the test enables of the 26 clock gates) are split by location, level by
level, into groups of at most 24 under a BUFx6f and then groups of at most
eight under a BUFx12f, up to one BUFx12f at the port. The buffers are held
as built, because no timed path passes them. The tree is given in the
following table (run 5).

=========  ==================================================================
Item       Value
=========  ==================================================================
Buffers    589: 512 BUFx6f leaves, 73 BUFx12f, and four slew buffers (BUFx5,
           BUFx6f) that design repair added at the second and third level
Levels     4 to 6 buffers from the port, with 1,262 pins at 4, 3,786 at 5 and
           5,051 at 6
=========  ==================================================================

The delay from the `scan_en` port to the nearest scan enable pin, with the
early derate, and to the farthest one, with the late derate, is given in the
following table, in ps.

======  =======  ========
Corner  Nearest  Farthest
======  =======  ========
SS        153.0     340.8
TT        107.0     245.6
FF         81.5     195.1
======  =======  ========

9.6 Scan enable timing
----------------------

`scan_en` is a static test signal. Both modes hold it by case analysis, at 0
in `func` and at 1 in `shift`, so no path from it is timed, and sign-off
checks only the electrical limits of its nets. The tester must keep it steady from one
`scan_clk` cycle (10 ns) before each capture edge until one cycle after it.
The same holds around the last shift edge before it changes and the first
shift edge after.

The rule is derived at the slow corner. A change at the port reaches the
scan enable pins 153 to 341 ps later, while the clock reaches the registers
up to 245 ps after its own port edge. The paths from `scan_en` were timed in
run 5 with the case analysis lifted and the port at an input delay of zero.
The port must be steady from 347 ps before a `clk_core` edge at the port
(1,000 ps less the setup slack of 653 ps, worst at a clock gate's test
enable) until 103 ps after it (the hold slack of -103 ps, worst at a scan
flop). With a margin of 100% these are 694 ps and 206 ps, and both fit in
one cycle of 10,000 ps. The typical and fast corners need less (180 ps
before and 86 ps after at FF).

10. Floorplan
=============

The outline is a rectangle of 2:1, sized at 54% starting utilization
(standard cells with scan flops, taps and macros over the core) from the
netlist of the frozen RTL. The RTL was frozen at commit 39db5fd with
`RANGE_VERTICES` = 8, and the outline's figures are in section 12. An RTL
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

10.1 Floorplan sizes
--------------------

The sizes around the macros are whole steps of 2.16 um, on which rows
(0.27 um), M4 and M5 tracks (0.048 um) and sites (0.054 um) all fall. The
macros snap to 0.432 um across and 2.16 um up, so the built gaps are a
little wider than their settings. A register file (8.36 x 33.60 um) has
208 signal pins and two clock pins on its pin edge, one every 0.144 um or
every third M4 track, and 64 of them are write-mask pins, each on a tie
cell of its own. A slice SRAM (16.72 x 84.00 um) has 266 signal pins and
its clock, one every 0.288 um. An accumulate loop holds 76 registers
(27.7 um2) and exchanges 112 bits with the rest of the block, 48 in and
64 out.

Each setting of the layout, what it must carry, its derivation and the
figure measured on the routed layout of run 4 are given in the following
table, lengths in um. The figures come from run 5 of the run table (`make
channel_usage`, script `scripts/channel_usage.tcl`). Routing use is the
signal wire length on a layer over the track length that supply straps
leave free in the region.

================  ======  ===========================  ==================================  ==============================
Setting           Value   Must carry                   Derivation                          Measured
================  ======  ===========================  ==================================  ==============================
`splat_channel`   10.8    the pin stubs of two         two halos and three steps of rows   built 11.08; 95 to 139 um2 of
                          register files (2 x 208 on   (218 um2), which hold both loops    cells (42 to 61% of the rows);
                          M4) and two accumulate       at 72 to 89%; their 2 x 112 bits    loop registers inside 15 to 33
                          loops with their tie cells,  take 62% of the 360 M5 and M7       of 76 (north), 22 to 76
                          78 to 97 um2 each            tracks left free of straps          (south); M4 11-17%, M5 15-43%,
                                                                                           M6 3-12%, M7 3-20%
`slice_channel`   12.96   the pin stubs of two SRAMs   the pair's pin logic is 205 to 231  built 13.09; 187 and 255 um2
                          (2 x 266 on M4), their 2 x   um2; the 255 um2 placed there       of cells (25 and 35% of the
                          128 read-data registers,     needs 4.9 um of rows at 0.62, so    rows); all 256 read-data
                          range selection and x        five steps would hold it, and the   registers inside; M4 12-13%,
                          interpolation, and the       sixth is in reserve                 M5 12-17%, M6 4-5%, M7 2-5%
                          buffers of the write bus
`splat_band`      19.44   the splat weights and        puts each row of four register      built 20.40; 537 um2 of cells
                          read-out that serve all      files (22 mW by their views) over   (55% of the rows) with 229
                          eight banks (769             its own bump row, 3.0 and 7.8 um    splat, 149 north-loop and 93
                          registers), the north        from the row centres, and spreads   finisher registers; M4 27%, M5
                          loops' overflow, east-west   the eight over 87.6 um of height    20%, M6 14%, M7 5%; drop 1.92%
                          routes below the register    instead of 67.2; its seven steps    on VDD (run 4)
                          files                        of rows (910 um2) take the splat
                                                       registers (280 um2) and the
                                                       overflow at 0.62
`splat_back_gap`  4.32    no pins and no cells, only   two halos, so that the keep-outs    built 4.60 and 4.45; no cells;
                          supply straps and routes     of the two back edges meet and      M4 and M5 0 to 2%, M6 7 to 14%
                          across; the same for         leave no row between them for
                          `slice_back_gap`             cells far from their logic
`macro_halo`      2.16    the M4 stub of every macro   one step, the smallest keep-out on  no cell in any halo; M4
                          pin up to its first via,     the grid: 45 M5 tracks and 40       11-23%, M5 4-43%
                          and the row ends with their  sites between a pin edge and the
                          end caps                     first cell
`place_density`   0.62    the standard cells, 7,428    the cells fill 0.42 of the 17,757   mean 0.48; in 10.8 um bins
                          um2 with scan at placement   um2 of free core at placement and   median 0.58, 90th percentile
                          and 8,538 um2 at sign-off    0.48 at sign-off; 0.62 lets the     0.64, densest 0.71
                                                       placer pack the arithmetic cones
                                                       29% above the final mean
`tap_distance`    25      the well and substrate ties  taps up to 50 um apart in each      largest cell to tap distance
                          of every device; the kit's   row, alternate rows offset by 25    in its row 24.79 um; largest
                          latch-up rule ACTIVE.LUP.1   um, and one at every row end, so    spacing in a row 49.90 um
                          allows 30 um to a bulk       no cell is over 25 um from a tap
                          contact in the same well     in its own row; 4,386 taps, 128
                                                       um2
================  ======  ===========================  ==================================  ==============================

The north row's loops do not fit their channels at the placement density,
and more of their registers sit in the band (149) than in the channels
(106). In the south row, whose loops are the larger (92 to 97 um2), 62 to
76 registers of three loops sit in their channels and 22 of loop 7. No
channel comes near its routing capacity, and the global route fills at
most 40% of M4 to M7 over any channel. The slice channels are the least
used and hold one step in reserve.

11. Power grid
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
under a bump. With the grid above the sign-off drop is 1.92% on VDD (at
splat bank 4) and 1.54% on VSS (at splat bank 0) in runs 4 and 5 of the
run table. A chip top adds its own drop, so its share of the budget must
come from the chip's total.

11.1 Memory power in the drop
-----------------------------

Sign-off prices each memory at its Liberty view's own power on the workload
plus the specification's per-macro figure (1.2 mW a register file, 2.0 mW
an SRAM). The twelve memories thus draw 73.1 of the 87.7 mW, 55.5 mW by
their views and 17.6 mW by the per-macro figures. The views are typical
only, and the per-macro figures come on top of what the views already
count, so the memory power, and with it the drop, is an upper estimate.

The share of the drop that this accounts for was measured with the layout
tool's own static analysis of the same layout, the same instance powers and
the same feed points (`make drop_share`, script `scripts/drop_share.tcl`,
record `runs/05_drop_share.txt`). Its drops are given in the following
table, in % of the 0.7 V supply, at the pin that is worst in the first case.

=======================================  ===============  ===============
Memory power                             VDD, bank 4      VSS, bank 0
=======================================  ===============  ===============
view and per-macro figure (as sign-off)  1.90             1.84
view alone                               1.58             1.51
none                                     0.12             0.05
=======================================  ===============  ===============

On VDD, the rail that sets the margin, the analysis reproduces sign-off's
1.92% within 0.02 points. There the memories account for 1.78 of the 1.90
points, and the per-macro figures alone for 0.32 points, about a sixth.
Without them the drop would be about 1.6%. On VSS the analysis reads 1.84%
against sign-off's 1.54%, so its split of that rail is its own estimate and
not a split of sign-off's figure. Sign-off's own drop without the per-macro
figures was not measured, because its configuration takes them from the
locked limits.

12. Figures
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

13. ECO revision
================

Engineering samples use the base revision, and production uses the ECO
revision. The ECO revision tightens two targets on the routed base
database, with the RTL, the base scripts and the base database unchanged.
The targets of both revisions are given in the following table. Every other
target is the same in both.

========================================  ===========  ======================
Target                                    Base         ECO revision
========================================  ===========  ======================
Hold uncertainty, `clk_core`, `scan_clk`  5 ps         10 ps
Maximum transition, data nets             120 ps       90 ps
Maximum transition, clock nets            80 ps        80 ps
Hold buffers                              none set     under 10% of cell area
Instances moved from their base place     none         at most 3%
SLVT share                                at most 28%  at most 28%
========================================  ===========  ======================

13.1 Changes allowed
--------------------

Cells may be inserted, resized or swapped to another threshold voltage
within the SLVT limit, and at most 3% of the base's 61,551 instances may
move. The clock tree (its cells, places and sinks), every flip-flop, the
macros, the pins and the outline are frozen. The constraint change is the
patch `eco/constraints.patch`, which `make` applies to copies of the base
constraints in `build/eco/constraints`. No RTL or test change is needed.

13.2 Method
-----------

The ECO runs as two stages on the routed base database, each writing its
own database in `build/eco`.

================  ==========================================================
Stage             Work
================  ==========================================================
`12_eco_repair`   reads the base database and the base extraction with the
                  ECO constraints; repairs transition, then hold, then
                  setup; places new and resized cells with every other
                  cell locked; strips the wiring of every net that touches
                  a changed cell and routes those nets globally
`13_eco_route`    routes the stripped nets in detail, fills the rows again,
                  and writes the netlist, DEF and extraction
================  ==========================================================

Transition is repaired at its cause. The repair sizes up a weak driver, or
buffers near the loads where the driver is a frozen flip-flop, and it aims
10% under the limit, because sign-off reads the rerouted nets' slews a few
ps apart from the flow. The scan enable tree is released for this step and
its case analysis lifted, because sign-off holds its nets to the limit
though both modes hold `scan_en` constant. Hold is then repaired to a 5 ps
margin at the ends that miss it, and setup is checked at the slow and fast
corners, with no cell moved and no clock buffer changed in either step.

13.3 Results
------------

The ECO revision's figures are given in the following table beside those of
the base timed with the ECO constraints, from the sign-off command unless
the row says otherwise (run 6 of the run table, `runs/06_eco_revision.rst`).

======================================  ===================  ===================
Figure                                  Base, ECO limits     ECO revision
======================================  ===================  ===================
Worst setup slack, SS / TT / FF         +17.9 / +231.9 /     +17.9 / +232.0 /
                                        +323.5 ps            +323.5 ps
Worst hold slack, SS / TT / FF          +31.0 / +18.8 /      +31.0 / +18.8 /
                                        +8.1 ps              +8.1 ps
Worst data transition, SS               95.5 ps (44 pins     79.9 ps (none over
                                        over 90 ps)          90 ps)
Cells added, resized, Vt-swapped        none                 21, 3, 1
Instances moved                         none                 0 of 61,551
Hold buffers, share of cell area        1.64%                1.64%
SLVT share                              7.0%                 7.0%
Drop, VDD and VSS                       1.92%, 1.54%         1.92%, 1.54%
======================================  ===================  ===================

Setup keeps its +17.9 ps at SS, because the ECO touched no cell of the
worst paths, which are set by the depth of the range coordinate multiply
(`runs/05_worst_paths.rst`). With the flip-flops and clock tree frozen,
only sizing on those cones could widen it, and no setup repair was needed.

14. Edge-fix revision
=====================

The edge-fix revision is the ECO revision with the edge fill of section
4.3.1, laid into the routed ECO database as a functional ECO. It is the
production revision from release 1.1 on. Its targets are those of the ECO
revision (section 13), and its sign-off configuration is
`signoff/gummite_dde_edgefix.toml` with the design file
`designs/gummite_dde_edgefix.json`.

14.1 Change
-----------

The RTL change is the patch `designs/gummite_dde_edgefix.patch`, which
`make` applies to a copy of `rtl/` in `build/edgefix/rtl`. It touches the
grid finisher and the three ports that bring it the frame width, height and
row count from the top level. No flip-flop is added. The finisher's blur
result is kept as one net (`word_blurred`), so that the fill is a mux in
front of it and the blur logic of the ECO revision stays as it is. The
finisher tells a fill column and row from the frame size without
arithmetic on the row count: a size is a multiple of 96 when it is a
multiple of 32 whose quotient is a multiple of 3, and the last row's slice
base is a table of the row count.

The fill went into the finisher and not the splat. A floor of one on the
splat weight would also make a flat frame exact, but it moves 2.16 million
pixels of each workload frame, and it puts a zero test of the weight and a
select after the weight products, whose setup slack at SS is 16.3 and
17.2 ps in run 5. Those are two cell levels at least, and run 5's path 4
spends 755.8 ps on 23 cells at SS, 33 ps a cell, so the splat change would
miss setup by about 50 ps with the flip-flops frozen. This is an estimate
from the path record (`runs/05_worst_paths.txt`); the splat change was not
laid out. The finisher's blur word is where 814 compare points of the RTL
proof rest on random cycles, so the first ECO netlist was proved equal to
its synthesis before the layout was finished (the sign-off equivalence
check, run 10).

14.2 Method
-----------

A metal-only change is not possible, because the base layout holds no spare
cells. A later derivative would carry a spare group in each quarter of the
core: two each of NAND2, NOR2, AO22, OA22 and INV cells and one BUFx4, with
inputs tied, set dont_touch, and no spare flip-flop, since one stops the
tree builder.

The change runs as stages on the routed ECO database, each writing its own
database in `build/edgefix`, as given in the following table.

===================  ==========================================================
Stage                Work
===================  ==========================================================
`edgefix_cone`       compares the synthesis of the patched RTL with that of
                     release 1.0 endpoint by endpoint, and writes the edits
                     that carry the changed endpoints into the routed ECO
                     netlist (`scripts/eco_cone.py`)
`14_edgefix_patch`   holds every flip-flop, adds and connects the cone's
                     cells, reconnects the changed endpoints, removes the
                     cells left without loads, places the new cells by their
                     pins with two free sites each side and every other cell
                     locked, strips the wiring of the changed nets and routes
                     them globally
`15_edgefix_repair`  repairs transition, hold and setup as the ECO revision
                     does, aiming 20 ps over zero in setup and 20% under the
                     transition limit
`16_edgefix_route`   routes the changed nets in detail
`17_edgefix_repair`  repairs again on the routed database's own extraction
`18_edgefix_route`   routes the nets that the second repair changed, fills
                     the rows and writes the views
===================  ==========================================================

Gate and net names differ between two synthesis runs and between synthesis
and layout, so the cone is found by function. Each net is named by a
structural signature down to registers, memories, ports and constants, with
buffers and inverter pairs passed through and commutative pins sorted, and
by its values over 2,048 random patterns of those sources. An endpoint
changes when its values differ. A net of the new cone that the routed
netlist already has, by signature or by informative values, is taken from
there, and a cell is copied only where neither finds it. A match by values
is a guess, and the sign-off equivalence check of the routed netlist
against the new synthesis decides.

The new synthesis differs from release 1.0's in the 128 blur word
registers' next state alone, as given in the following table
(`runs/11_edgefix_cone.txt`). Synthesis also builds 6,420 other endpoints
from other gates with the same values, and the ECO keeps the routed logic
there. The cone adds 802 cells and removes one.

==================  =======  ============
Unit                Changed  Other gates
==================  =======  ============
u_config_registers  0        167
u_frame_control     0        113
u_grid_finisher     128      444
u_pixel_path        0        2,316
u_stream_input      0        298
u_stream_output     0        706
u_tone_builder      0        2,376
==================  =======  ============

An equivalence sweep of the ECO revision's routed netlist against the
edge-fix netlist, point by point with registers paired by name, finds that
128 compare points differ and leaves none undecided. They are
the data inputs of the 128 blur word registers, the changed endpoints
above (`make edgefix_points`, `runs/11_edgefix_points.txt`).

The first repair sees no wiring on the new nets, so the second repair runs
on the routed database with its own extraction. Each repair still sees no
wiring on the nets that it makes itself, so both aim further from the limits
than the ECO revision's repair does. The first layouts of the
change are recorded in run 10 of the run table.

14.3 Results
------------

The edge-fix revision's figures are given in the following table beside
the ECO revision's, from the sign-off command unless the row says
otherwise (run 11 of the run table, `runs/11_edgefix_signoff.rst`).

======================================  ===================  ===================
Figure                                  ECO revision         Edge-fix revision
======================================  ===================  ===================
Worst setup slack, SS / TT / FF         +17.9 / +232.0 /     +23.3 / +231.2 /
                                        +323.5 ps            +322.7 ps
Worst hold slack, SS / TT / FF          +31.0 / +18.8 /      +27.7 / +16.7 /
                                        +8.1 ps              +7.6 ps
Worst data transition, SS               79.9 ps              77.9 ps
Cells added, removed, resized           21, 0, 4             1,442, 1, 479
Instances moved                         0 of 61,551          82 of 61,572
Hold buffers, share of cell area        1.64%                1.61%
SLVT share                              7.0%                 7.4%
Power, workload at TT                   87.70 mW             87.73 mW
Drop, VDD and VSS                       1.92%, 1.54%         1.92%, 1.54%
======================================  ===================  ===================

The flip-flops, the clock tree, the macros, the pins and the outline are
those of the ECO revision (sign-off frozen check and the own target check).
The routed netlist is proved equal to the synthesis of the patched RTL.

15. Low-power revision
======================

The low-power revision has the edge-fix revision's function at every output
bit and stops the memory clocks in the cycles that need no edge. It is the
production revision from release 1.2 on. Its targets are those of the ECO
revision (section 13) and one of its own, a workload power of at most
50 mW at TT. Its sign-off configuration is `signoff/gummite_dde_lp.toml`
with the design file `designs/gummite_dde_lp.json`.

All of the memories' view power is clock-pin energy. The Liberty views
charge 2.69 pJ on every cycle of a register file's `rclk` and `wclk` and of
an SRAM's `clk`, whatever the enables, so the edge-fix revision spends
55.5 mW of its 87.7 mW there (run 11). Successive pixels nearly always meet
the same eight splat words and the same four slice words, because a grid
cell spans 96 pixels and a range cell about 9,360 counts, so most of those
edges serve no access.

15.1 Memory clock rule
----------------------

The RTL change is the patch `designs/gummite_dde_lp.patch`, which `make`
applies after the edge-fix patch to a copy of `rtl/` in `build/lp/rtl`.
Each memory clock gets an LVT clock gate in its bank wrapper, and every
other clock gate of the block becomes the LVT cell too. The memories'
enable, address and data pins carry the edge-fix revision's signals
unchanged. Every gate enable comes from registers, through a compare of
registered addresses, and no logic is added to the accumulate loop's
read-add-forward-write path. The rule of each clock is given in the
following table. The op issued in cycle c reads at edge c and writes at
edge c+1 (section 5.1).

=================  ==============================  ===================================
Clock              Runs at edge c when             A stopped edge changes nothing because
=================  ==============================  ===================================
Register file      the op reads and is not         the forward mux takes the loop's last
`rclk`             forwarded                       result, and the read data is not used
Register file      a write is pending, and the     the next write is to the same word with
`wclk`             op of cycle c does not write    the forwarded sum, and no read of the word
                   the same word, or a reset is    can reach the memory before it, because
                   asserted                        a read meets it forwarded
Slice bank `clk`   the bank is selected for a      the SRAM keeps its read data while its
                   write, or for a read of a word  clock is stopped, and the held word is
                   other than the bank's last      what a read would return, because the
                   read, or the held word is not   bank has not been written since
                   valid
=================  ==============================  ===================================

A slice write clocks the SRAM and leaves X on its output in the sign-off
model, and the old word of the written location in the kit's Verilog model,
so a per-bank valid bit marks the held word. A write cycle, a reset and a
frame abort clear it, and a read cycle sets it with the held address. The
slice's read-data word loads the memory output every cycle and is not
gated, so that it stays equal to the edge-fix revision's.

The hazard cases are given in the following table, with the rule's answer.

==================================  ===============================================
Case                                Outcome
==================================  ===============================================
Forward hit                         no read edge, as the forward mux serves the op
Update followed by a stall          the write is kept, since no op writes the word next
Update followed by a finisher read  cannot occur (see below). The rule would drop
or clear of the same word           the write, the finisher's read would take the
                                    forwarded word, and its zero write would be the
                                    next write
Sink back-pressure                  no effect on the memories, because the internal
                                    pipeline never stalls and an empty slot is a
                                    cycle without an op
End of a line, row or frame         a finisher bubble is an op like a pixel's and
                                    follows the same rule
Abort and its clean-up              the clear sweep writes zero words one after
                                    another, each kept, and the abort clears the
                                    held word
Reset                               a write pending at a reset is kept, and the
                                    reset clears the held word
Slice reread after a reset          cannot occur (see below), because no bank is
                                    read between a reset and its next write
Read data with the clock stopped    held by the sign-off models and the kit's
                                    Verilog models alike, while the Liberty views
                                    state no function
Scan shift                          the test enable opens every gate, so the memories
                                    see every edge, as in the edge-fix revision, and
                                    a reset must follow a shift, as for all control
                                    state
==================================  ===============================================

Two of these cases cannot be reached by any stimulus, so no run can make
them happen. The bench top of the gating check (section 15.4) instead
asserts at every op of every run that neither occurs, and fails the run
when one does.

An update is never followed in the next cycle by a finisher read or a clear
of its word. The finisher is told of a row when the last pixel of the band
that completes it is at the pipeline head, and its first read of the row
reaches the head through five more registers, so it follows that pixel by
five cycles at least. Every pixel after it belongs to a later band. Band
`j+1` updates rows `j+1` and `j+2`, and row `j+1` lies in the other banks,
while row `j+2` lies in the other slot of row `j`'s banks, because adding 2
to a row flips its slot (section 5.1). Row `j`'s slot is next updated by
band `j+3`, whose first beat waits in the input register while three rows
are owed to the finisher, that is until row `j`'s last read has returned.
The last two rows of a frame are read before the next frame starts (section
6.4), and an abort stops the finisher. The clear sweep starts as a reset
ends, when the reset has emptied the pipeline, or behind an abort once the
serializer has drained, and then its first clear reaches the head two cycles
after the last pixel at the earliest. At least one empty slot therefore lies
between the last update and the first clear.

No slice bank is read between a reset and its next write. A reset clears
the grid-valid flag, and the slice selects no bank until a frame has
completed after it (section 4.5). That frame has at least two vertex rows
and two vertex columns, because its width is at least 8 and its height at
least 2, so the finisher writes all four banks before the first read. A
read of the word read last before a reset therefore always follows a write,
which has already cleared the held word, and the reset's own clear of it
never decides an edge.

The assertions' figures over the eleven runs of the revision's design file
are given in the following table. The counts are bank accesses, and the
closest approach is the fewest cycles from an update of a word to a
finisher read or clear of that word. The grade's own check
(`make gating_check_fast`) gives the same figures, because its RTL is the
same. `make test_gating_check` builds three doctored copies of the RTL,
and each fails the reset run with its assertion's message, at the cycle and
word given in the last column. Since the clear sweep comes at least two
cycles after the last update, as shown above, the third copy takes the
first copy's early band end and turns every finisher read into a clear.

==========================  ==========  ===================  =========================
Assertion                   Checked     Closest approach     Fails on
==========================  ==========  ===================  =========================
No finisher read directly       16,004  5 cycles (flatedge)  band end announced a line
after an update of its                                       early: bank 1, word 0x00,
word                                                         cycle 19,192
No clear directly after an      19,456  3 cycles (abort)     band end early, finisher
update of its word                                           reads made clears: bank 1,
                                                             word 0x00, cycle 19,192
No slice read between a     16,122,364  none                 slice reads without a
reset and the bank's next                                    grid: bank 0, word 0x00,
write                                                        cycle 185
==========================  ==========  ===================  =========================

15.2 Expected power
-------------------

Before the layout, the edges that the rule needs were counted on the
workload by the gating check (section 15.4), and priced with the views'
clock-pin energy and leakage (`make memory_clock_power`,
`runs/14_lp_memory_clocks.txt`). The count is given in the following table
for the whole workload run of 5,904,723 cycles.

============  ==========  ==============  ============  =========  ==========
Memories      Clock pins  Edge-fix edges  Needed edges  Share (%)  Power (mW)
============  ==========  ==============  ============  =========  ==========
Splat banks   16          94,475,568      1,473,168     1.56       1.85
Slice banks   4           23,618,892      65,505        0.28       0.55
============  ==========  ==============  ============  =========  ==========

The twelve memories' view power falls from 55.49 mW to 2.39 mW, of which
1.55 mW is leakage and 0.70 mW clock pins. With the standard cells taken
from the edge-fix sign-off (14.63 mW) and the per-macro figures of section
11.1 (17.6 mW), the block was expected at 34.6 mW, against the goal of
50 mW. The revision's own clock gates, enable registers and clock tree
were not priced in that estimate. The sign-off figure is compared with it
in section 15.5.

15.3 Clock structure
--------------------

The revision is laid out afresh, from its own synthesis, by the stages of
the base revision in `build/lp/flow`, with the ECO revision's constraints,
the same outline, pins, pin order, bump plan and layers, and the settings
`flow/lp_settings.tcl`. Macro placement is that of section 10, since the
data flow between the banks and their loops is unchanged. The ECO
revision's repair and routing stages then run once on the routed database,
in `build/lp`, because sign-off read 13 routed data nets up to 96.3 ps
against the 90 ps limit that the flow's own extraction left under it.

The tree builder is given LVT buffers alone, and every clock gate is the
LVT cell, so the tree holds no other flavour. Each memory's gates come off
the tree before it is built, as the memories do in the other revisions
(section 9.3). They are placed at the memory's clock pins and sized to the
x8 gate, and each memory's gates hang on an LVT BUFx16f buffer of their
own, tapped from the tree by the rule of section 9.3 with the buffer and
gate delay measured to the memory pin. The x1 gate drove the 25 fF clock
pin with a slew of 143 ps at SS, and the x8 gate's 5.7 fF clock input,
tapped directly, slowed a shared tap to 153 ps.

The insertion delay and skew are given in the following table, in ps,
taken as in section 9.4 (`make lp_clock_report`,
`runs/14_lp_clock_structure.txt`).

======  =========  =====  =====  =====  =====
Corner  Pins       Min    Mean   Max    Skew
======  =========  =====  =====  =====  =====
SS      registers  224.5  236.5  264.6   40.1
SS      memories   169.0  227.3  278.5  109.5
TT      registers  167.9  177.1  201.3   33.5
TT      memories   128.0  172.3  208.4   80.5
FF      registers  136.3  144.4  167.5   31.2
FF      memories   105.1  141.8  169.4   64.3
======  =========  =====  =====  =====  =====

From SS to FF the earliest register arrival falls by a factor of 1.65, the
mean by 1.64 and the latest by 1.58, against 1.60, 1.57 and 1.50 in the
mixed tree of release 1.1, and the skew falls from 40.1 to 31.2 ps. The
LVT tree is 36 ps slower at SS than the mixed one, and its register skew
is above the tree builder's 30 ps target, as in release 1.1. The memory
clock leads range from 42.0 ps late to 67.5 ps early at SS and move by at
most 28 ps between SS and FF. The planned 40 ps lead is reached by none,
as in release 1.1.

15.4 Verification
-----------------

The locked testbench runs unchanged on the revision's RTL with the edge-fix
case folder, and its workload run gives 338.53 frames/s and a latency of
23 cycles, as in release 1.1, because the bubble schedule is unchanged.

The gated clocks are checked by a bench top of the project's own
(`make gating_check`, `scripts/gating_check.sv`), which runs the locked
testbench inside it unchanged with every run of the revision's design file.
It keeps a shadow of each memory, clocked by `clk_core` with the sign-off
models' ungated behaviour and fed the same port signals, and fails when a
register file read that the design uses differs from the shadow or is
unknown, when a slice bank read differs from the shadow, when a finisher
read finds a stored word other than the shadow's, when an edge that the
rule needs is missing, or when an edge runs that the rule does not need.
The needed edges are computed from the port signals, the reset and the
abort alone, so the edge checks restate the rule and confirm the gate
logic. The data checks are the independent ones. Four faults are planted
through the sign-off configuration: a write clock whose compare of the
next write's address leaves out bit 0, a held word that a write does not
clear (review row 18), and the two gating mutants below. The check fails
on all four.

The hazard cases that the runs meet are given in the following table.

===============================================  ===============================
Case                                             Runs
===============================================  ===============================
Forward hit, read clock stopped                  every run
Update replaced by an update of its word         every run
Update followed by a stall, write kept           every run, most in backpressure
Write kept when a reset cancels the next one     reset
Sink back-pressure                               backpressure
Line, row and frame ends                         every run
Abort, its clear and a slice reread after it     abort, lines
Reset in mid-frame                               reset
Slice reread after a write (held word cleared)   every run but flat
Slice read of the held word, clock stopped       every run
===============================================  ===============================

No run meets an update followed by a finisher read or a clear of the same
word, or a reread of a held word after a reset, because neither can occur
(section 15.1). The bench top asserts both at every operation of every run
and prints how close each came, and `make test_gating_check` shows each
assertion failing on a doctored copy of the RTL. No run of the testbench
shifts scan, because it holds `scan_en` at 0. Scan shift is exercised on
the final netlist by `make scan_frame` (verification plan, section 7.1),
which shifts random data through every chain, resets the block and runs
the workload with its outputs checked. That a memory keeps its read data
while its clock is stopped rests on the simulation models.

The locked workload alone does not catch the planted held-word fault in
two-state simulation, because the wrong word lands on a corner of zero
weight. Seven other runs of the locked testbench and the gating check do.

The RTL of the revision is swept point by point against the RTL of the
edge-fix revision by the equivalence checker, with registers paired by
name, the memories compared at their pins and `scan_en` held at 0
(`make lp_points`). The new clock gates have no partner, so the sweep ties
their outputs low, and any load of a gated clock other than a memory clock
pin would then differ. The enable logic itself is left to the gating
check. Every point that differs or lacks a partner must be listed with its
reason in `designs/gummite_dde_lp_points.txt`. The result is given in the
following table.

==================================  ======  ====================================
Compare points                      Count   Result
==================================  ======  ====================================
Flip-flops                          10,101  equal
Clock gates of both revisions           26  equal
Memory address, data and enables     1,704  equal (8 x 144 and 4 x 138 pins)
Outputs                                 85  equal
Memory clock pins                       20  differ (8 `rclk`, 8 `wclk`, 4 `clk`)
Clock gates of this revision            20  no partner
Held-word flip-flops                    36  no partner
Flip-flops that nothing reads           14  not compared, in both revisions
Undecided                                0
==================================  ======  ====================================

No register that loads a memory output is gated, so the list names no
register. `make test_lp_points` shows the check failing on a differing
address pin, a differing flip-flop and an undecided point.

The sign-off mutant run on the revision's RTL passes both bars, with 27 of
30 mutants caught over all modules and 19 of 20 in control logic (one more
proved equivalent). Two survivors are those of release 1.1 that no port
can show (verification plan, section 5). The other two are in the gating
and change no output at the ports. With a register file's write enable pin
stuck at 1, the memory still writes only on the edges of its gated write
clock, which runs only when a write is pending. With a slice bank's held
address never loaded, the bank's clock runs on every access, which shows
only in the power. The gating check catches both, through the shadow's
write enable and through the edge that the rule does not need.

15.5 Results
------------

The low-power revision's figures against the production targets are given
in the following table, from the sign-off command unless the row says
otherwise (run 14 of the run table, `runs/14_lp_signoff.rst`).

======================================  ==================  ===================
Target                                  Limit               Low-power revision
======================================  ==================  ===================
Setup slack, `func`, SS / TT / FF       at least 0          +25.3 / +211.5 /
                                                            +310.8 ps
Setup slack, `shift`, SS / TT / FF      at least 0          +5.46 / +5.62 /
                                                            +5.71 ns
Hold slack, SS / TT / FF                at least 0, 10 ps   +38.8 / +23.4 /
                                        uncertainty         +10.2 ps
Data transition                         90 ps               78.2 ps at SS
Clock transition                        80 ps               41.9 ps at the
                                                            clock pins, TT
SLVT share                              at most 28%         3.6% (own check)
Hold buffers                            under 10% of cell   1.97% (own check)
                                        area
Static drop, VDD and VSS                at most 2%          0.67%, 0.66%
Throughput, latency                     240 frames/s, 24    338.53 frames/s, 23
                                        cycles              cycles
Workload power at TT                    at most 50 mW       34.93 mW
Layers                                  signals M1 to M7    signals M2 to M7
Testbench, coverage                     every run, 90%      14 of 14 runs,
                                        lines and branches  99.0% and 97.2%
Mutants caught, all and control         85% and 70%         27 of 30, 19 of 20
Gate-level runs                         synthesis and       22 of 22
                                        final netlists
Equivalence                             final netlist to    passed, with 804 rtl
                                        synthesis and RTL   points on random
                                                            cycles
DRC and LVS                             no error class      passed (DRC on 65
                                        beyond a stock      of 325 windows)
                                        block's
======================================  ==================  ===================

The power is 0.9% over the 34.6 mW expected before the layout. The memory
clocks' view power is 0.14 mW under its expectation and the standard cells
0.45 mW over theirs, because the estimate priced none of the layout's 6,010
cells more than the edge-fix revision's, the new clock gates and their
buffers among them. The drop falls with the power. The LVT tree's clock
cells take 2.75 mW, 18.2% of the standard cells' 15.08 mW, and 5,635 of the
10,109 flip-flops sit behind a clock gate. Five groups of enable registers
(1,354 flip-flops, 1.62 mW) are clocked while they hold and are not gated,
because a clock gate that the edge-fix revision lacks leaves its registers
unproved in the equivalence sweep of section 15.4.

16. 1.2 GHz grade
=================

The grade is the low-power revision laid out again for the chip's faster
bin, where `clk_core` runs at 1.2 GHz (833 ps). It has the low-power
revision's function at every output bit and takes that revision's slot in
the chip, with the same outline, ports, pins, pin order, bump plan and
layers. Its targets are those of the low-power revision at the grade's
clock, with the port budgets kept in picoseconds, because the neighbours'
own delays do not shrink with the grade. Its sign-off configuration is
`signoff/gummite_dde_fast.toml` with the design file
`designs/gummite_dde_fast.json`, which also binds the grade's own limits.

16.1 Revision
-------------

The grade's RTL is the low-power revision's, copied by `make fast_rtl` to
`build/fast/rtl`. A patch of its own, applied after the low-power patch,
would go in `designs/gummite_dde_fast.patch`, and none was needed
(section 16.3). The constraints are the ECO revision's with the patch
`designs/gummite_dde_fast_constraints.patch`, which sets the clock period
to 833 ps and the reset input's delay bound to 833 ps as well, the longest
maximum delay that the grade's limits allow. The reset path then has
433 ps from the port to the synchronizer after its 400 ps input budget.

The grade is synthesized for its own period and laid out afresh by the
low-power flow in `build/fast` (`make fast`), with the settings of
`flow/fast_settings.tcl`. The clock tree stays LVT, the memories keep the
low-power revision's clock gates and taps (section 15.3), and the macro
placement is the released one. The layout adds spare cells for a later
change in metal alone (section 16.5). The locked testbench runs with the
edge-fix case folder and `+period_ns=0.833`, so that the frame rate is
measured at the grade's clock. With the bubble schedule unchanged the
workload gives 406.40 frames/s and a latency of 23 cycles, and the frame
start hold-off stays at 3,864 cycles.

16.2 Measurement
----------------

Before any change, the low-power RTL was synthesized for 833 ps and placed
on the released floorplan with scan, clock gates, OCV and uncertainty in,
and the path families were timed at SS with the placement stage's wire
estimate and ideal clocks (`make path_families`, families in
`flow/path_families.txt`, record `runs/16_fast_measure.txt`). The worst
slack was -103.8 ps, and 32 endpoints in five families failed. They are
given in the following table, with the parts of the period in ps. The
edge is 833 ps and the uncertainty 30 ps on every row. The measurement
came before the spare cells of section 16.5 were added to the placement
stage, and timed again with them no family moved by more than 0.5 ps.

===============================  =====  ======  =====  ======  =====  =====  ===========
Family                           Depth  Slack   CK-Q   Cells   Wires  Setup  Failing ends
===============================  =====  ======  =====  ======  =====  =====  ===========
Chain ends to `scan_out`             6  -103.8   84.7   327.3   44.9  450.0            4
Interpolation along y               25   -15.5   94.6   679.3    4.4   40.2            5
Interpolation along range           28   -15.2   80.2   683.4   12.7   41.8           11
Weighted values, from the pixel     24   -11.1   86.5   681.8   12.4   33.4            2
Detail against the noise gate       17    -7.2   81.1   693.0    1.8   34.3           10
===============================  =====  ======  =====  ======  =====  =====  ===========

The setup column of the chain ends is the output delay of 450 ps. The
families that the plan expected to limit the grade passed at placement.
Their worst paths are given in the following table, in ps, with the memory
access (the register file's read, 218 ps typical with the 10% derate) in
place of the clock-to-output where the path starts at a register file.

=============================================  =====  =====  =====  ======  =====  =====
Family                                         Depth  Slack  Start  Cells   Wires  Setup
=============================================  =====  =====  =====  ======  =====  =====
Slice range product, from `slice_scale`           27    3.8   88.3   665.6    3.2   42.2
Slice range product, from `slice_level_s1`        26   23.3   88.8   645.1    3.7   42.2
Splat spatial products                            32    2.2   78.9   680.7    1.8   39.4
Splat weight products, from `range_s4`            21   14.3   87.8   653.3    5.2   42.5
Splat weight products, from `spatial_s4`          23   19.0   84.4   654.2    5.0   40.4
Accumulate loop, read data to write data          18   26.3  239.8   478.0    8.9   50.0
Accumulate loop, read data to `last_word`         18   38.3  239.8   478.0    8.4   38.5
Accumulate loop, own registers to write data      23   63.0  109.9   571.7    8.4   50.0
=============================================  =====  =====  =====  ======  =====  =====

The loop rows are the worst of the eight banks (bank 3 for the read side,
bank 4 for the loop's own registers). The other endpoints of the loops have
more room at placement: `read_word` into the finisher at least 307 ps, the
read and write clock gates' enables at least 293 ps and the read address at
least 571 ps.

The plan's estimates of 146 ps and 154 ps of shortfall came from the
low-power layout of run 14 timed at 833 ps. Timed so, that layout misses by
146.7 ps at SS over 1,538 endpoints in every unit of the pixel path, with
the range product from either operand at -141.0 and -136.4 ps and the
loops at -101 to -147 ps. Its logic was synthesized and repaired for
1,000 ps, and the range product from `slice_scale` takes 799.0 ps of cells
there against 665.6 ps in the grade's synthesis. Synthesis for the grade's
period is therefore the first of the layout's levers. It chose SLVT for
15.3% of the placed cells, within the 28% limit, and faster adder and
multiplier structures, with no change to the RTL.

The fix chosen for every failing family is the flow's own timing repair
after the clock tree (sizing, threshold voltage within the limit, and
buffering), with no change to the RTL, the stages or the clock schedule.
The four logic families miss by 7 to 16 ps at placement, a few cell
levels of sizing. The chain ends miss by 104 ps, which is wire. The last flip-flop of each chain lies where its strip of the core
ends, up to 200 um from the scan pins at the south end of the west edge,
and repair buffers that wire. A chain order that ends every chain near the
west edge was held in reserve for the case that repair fell short.

16.3 Closure
------------

The repair after the clock tree closed every family, and no RTL patch and
no change of the chain order was needed. The first layout without spare
cells and the final one with them both routed with no overflow and no
router violation. The final layout (commit df17e8f, `build/fast/final`,
odb sha256 f9b1b36d, DEF aa7b8c37) was signed off whole as run 16 and ended
SIGNOFF PASS with 30 checks passed. The worst path of each family at
placement and on the routed layout is given in the following table, in ps
at SS. The routed figures come from the flow's extraction with the clocks
propagated (`runs/16_fast_paths.txt`), which reads 1 to 2 ps more
pessimistic than sign-off.

===========================================  =========  ======
Family                                       Placement  Routed
===========================================  =========  ======
Chain ends to `scan_out`                       -103.8    +68.7
Interpolation along y                           -15.5    +14.8
Interpolation along range                       -15.2    +19.4
Weighted values, from the pixel                 -11.1    +22.6
Detail against the noise gate                    -7.2   +223.5
Slice range product, from `slice_scale`          +3.8    +14.4
Slice range product, from `slice_level_s1`      +23.3    +39.7
Splat spatial products                           +2.2    +18.2
Splat weight products, from `range_s4`          +14.3    +16.8
Accumulate loops, worst of eight banks          +26.3    +42.9
===========================================  =========  ======

The repair shortened the chain ends' wire by buffering it (327 ps of cells
and 45 ps of wire at placement, 163 ps and 17 ps routed) and sized the
logic families. The coring compare's worst path fell from 693 ps of cells
at placement to 457 ps routed. The block's worst setup path at SS in the flow is the enhance's curve
product, +11.6 ps (sign-off +21.0 ps at the same endpoint), and at
sign-off the input path from `s_axis_tdata` to the configuration key
compare, +13.4 ps, whose 400 ps budget the grade keeps
(`runs/16_fast_worst_paths.txt`). The repairs held
SLVT to 14.4% of the cells and hold buffers to 1.88% of the cell area.

16.4 Memory clock schedule
--------------------------

The grade keeps the low-power revision's memory clocks (section 15.3): a
register file's read and write gates hang on one LVT buffer, tapped from
the tree where its arrival comes closest to 40 ps ahead of the registers'
mean. The schedule was checked against every endpoint of the accumulate
loop and every path into the read address, because a lead moves them in
opposite directions. Let a bank's clock move earlier by a time L. At SS,
setup then changes as follows.

* Read data to write data: no change, because the read and write clocks
  move together and keep the credit of their shared buffer.
* Read data to `last_word` and to `read_word` (into the finisher and the
  splat read-out): gains L, because they are captured on the register tree.
* The loop's own registers to write data, the read address, and the read
  and write gates' enables: loses L, because they are launched on the
  register tree and captured on the memory's clock.
* The loop's own registers to `last_word`: no change.

At FF the signs of hold are the opposite, so a later memory clock costs
hold at the read address and at the write data from the loop's own
registers. The read-to-write endpoint bounds every loop, whatever the
schedule. A later write clock alone would help only that endpoint, and
splitting the shared buffer would give up 29 to 37 ps of common-path
credit on it (the reconvergence credit of the read-to-write paths of banks
0 to 6 at SS), more than the 18 to 27 ps of hold that the write side has
at FF, so no split pays.

The leads and slacks of the routed grade are given in the following table
(`runs/16_fast_clock_structure.txt`, `runs/16_fast_paths.txt`), in ps. The
window is the move of the lead, positive when earlier, that keeps setup at
SS and hold at FF met: its earliest bound is the smallest setup slack of
the endpoints that lose L, and its latest the smaller of the hold slacks
at the read address and at the write data from the loop's own registers.

====  =======  =======  ===========  ===========  ==========  =========  =========  ===========
Bank  Lead SS  Lead FF  Read->write  `last_word`  Own->write  Hold addr  Hold own   Window
====  =======  =======  ===========  ===========  ==========  =========  =========  ===========
0       -24.0    -18.1         53.3        75.5         77.3       19.1       19.3  -19.1..+77.3
1       -23.9    -17.9         42.9        77.8         71.5       19.0       19.6  -19.0..+71.5
2       +11.4     +4.0         58.5        97.2         75.7       18.1       29.2  -18.1..+75.7
3       +11.3     +3.8         48.9        89.5         46.8       22.9       29.7  -22.9..+46.8
4       +14.1     +6.7         60.3        99.5         63.3       18.9       30.8  -18.9..+63.3
5       +10.6     +3.6         49.5        77.8         57.2       23.4       19.6  -19.6..+57.2
6       +18.1    +10.6         66.5        97.2         65.2       18.2       25.3  -18.2..+65.2
7       +66.2    +40.7         46.3       126.2         55.7       27.4       60.7  -27.4..+55.7
====  =======  =======  ===========  ===========  ==========  =========  =========  ===========

Every bank's lead can move 18 ps later or 46 ps earlier before an endpoint
fails. In six banks the read-to-write endpoint, which no lead moves, is
already the loop's worst. In banks 3 and 6 the write data from the loop's
own registers is worse by 2.2 and 1.3 ps, which a lead later by that much
would even out. No schedule can therefore raise a loop's worst slack by
more than 2.2 ps, and the grade keeps the released taps. The read address
keeps 465 ps or more of setup slack at SS, and the gates' enables 105 ps or
more.

16.5 Spare cells
----------------

The layout of the 1.2 GHz grade carries groups of spare cells, so that a
later derivative can change its logic in the metal layers alone. Each group
holds the cells given in the following table, all LVT. A tie cell of the
group holds all 29 inputs low, and every output is left open. Every spare
cell and every tie net is marked dont_touch, and the cells are fixed in
place from the placement stage on, so the repairs, the tree builder and the
routers leave them where they are.

=========  =====  ===================================================
Cell       Count  Use in a change
=========  =====  ===================================================
INVx2      2      inversion, and the select of a multiplexer
NAND2x1    2      two-input logic, with the inverters any function
NOR2x1     2      two-input logic, with the inverters any function
AO22x1     2      2:1 multiplexer with an inverter, AND-OR of two terms
OA22x2     2      OR-AND of two terms
XOR2x1     1      bit compare or conditional inversion
BUFx4      1      drive of a long net, or delay on a hold path
TIELOx1    1      ties the group's inputs low
=========  =====  ===================================================

Section 14.2 planned one group in each quarter of the core. Holding every
standard cell within reach of a group takes 42 groups, and each also holds
an XOR2, because an exclusive OR built from the other cells takes four
NAND2 cells, twice what a group holds. No group holds a flip-flop, because
a dont_touch flip-flop stops the tree builder.

The groups stand at the points of a grid over the core. Its pitch is at
most 27 um, which divides the core of 239.166 x 119.610 um into nine
columns of 26.57 um and five rows of 23.92 um. A point that falls on a
macro or its halo moves to the nearest place where the group fits, within
half a pitch, and is dropped when that place lies within half a pitch of a
group already placed. Groups keep 2.16 um from the core's edges, where the
port buffers and port registers stand. Free area that no group then
reaches would get a group of its own, and the present floorplan needs
none. The groups lie in the regions given in the following table.

==============================================  ======
Region                                          Groups
==============================================  ======
South band, under the macros                    13
Splat channels and the band between the rows    8
Centre, up to the west edge of the slice banks  15
Slice channels                                  6
==============================================  ======

The reach of a group is measured from the centre of a standard cell to the
centre of the box round the group's cells, as the sum of the distances
along x and y. Every standard cell of the routed layout must lie within
30 um of a group. In the grid above the farthest point of a grid cell lies
(26.57 + 23.92) / 2 = 25.25 um from the group at its centre, which leaves
4.75 um for moved points and for the legalizer. The layout's figures are
given in the following table.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Groups                             42, all from grid points
Spare cells                        546 (504 logic cells and 42 tie cells)
Spare cell area                    56.3 um2, 0.60% of the routed cell area
Worst reach, placed                25.16 um over 66,774 standard cells
Worst reach, routed                25.24 um over 72,488 standard cells
Worst reach of one kind, routed    24.11 um (AO22x1) to 25.70 um (BUFx4)
Tie nets, routed                   42, about 270 um of wire
=================================  ==========================================

The reach of one kind is the distance from a standard cell to the nearest
spare of that kind, centre to centre, for a change that needs that one
cell: every kind lies within 25.70 um of every standard cell (INVx2 24.95,
NAND2x1 24.89, NOR2x1 25.03, OA22x2 25.11, XOR2x1 25.60 um). It is a
figure, not a limit.

`make check_spares` holds the routed DEF to the list that the placement
stage writes (`spare_cells.txt` in the flow folder): every spare at its
listed place with its master, every input on its group's tie cell, every
output open, the dont_touch flag on every spare cell and tie net, and the
reach, and it prints the reach of each kind. The DEF does not carry the
flag, so it is read from the routed database (`scripts/dont_touch_list.tcl`).
`make test_check_spares` shows the check failing on a copy of the DEF
without the first group, on one with an input cut from its tie, and on the
database's flags with the flag of the last group's XOR2 cell taken off.

A change in the metal layers can cut a spare's inputs from the tie, wire
them and the output to nets within reach, and cut or reroute the nets that
it changes. A group gives at most twelve logic cells, such as an inverted
or gated signal, a small function of a few inputs, a 2:1 multiplexer, a bit
compare or a buffer. Larger changes take cells from neighbouring groups,
which can lie 50 um and more away. A change in metal alone cannot do the
following.

* Add state. There is no spare flip-flop, and one added later would need
  a clock pin on the frozen tree and a place on a scan chain. A new
  register, pipeline stage or state bit needs the base layers.
* Touch the clock network or the memories. The clock tree, the clock
  gates and the memory clock rule of section 15.1 stay as laid out, and no
  spare may gate a clock. The memories, their wrappers and their ports
  stay as they are.
* Resize a cell, swap its threshold voltage or move it, or change the
  pins, the scan chains or the supply grid.

Every path that a change touches must be timed again at SS against the
grade's 833 ps period, because the spares are small cells and the wire to
a group can run 30 um.

16.6 Targets
------------

The grade's targets and the figures of run 16 are given in the following
table. Figures are sign-off's unless the row names an own check. Paths
through the memories, the power and the drop rest on the memories'
typical-only views and are estimates.

===========================  ===============================  ===================================
Target                       Limit                            Run 16
===========================  ===============================  ===================================
Setup, `func`                zero WNS at SS, TT and FF,       +13.4 ps at SS (TT +132.0, FF
                             833 ps, 30 ps uncertainty,       +192.2)
                             5% OCV, 10% on memories
Setup, `shift`               10 ns                            +5.58 ns at SS
Hold                         every corner, 10 ps uncertainty  +10.2 ps at FF (SS +36.2, TT +23.1)
Port budgets                 input 400 ps, output 450 ps      sdc check passed, port skew 19.2 ps
Data transition              90 ps                            worst 79.6 ps at SS
Clock transition             80 ps                            clock pin slew 41.6 ps at TT
SLVT share                   at most 28% of cells             14.4% (own check)
Hold buffers                 under 10% of cell area           1.88%, 2,288 cells (own check)
Static drop                  at most 2% a rail, memories at   VDD 0.94%, VSS 1.03%
                             2.4 and 1.44 mW
Layers                       signals M1 to M7                 signals M2 to M7
Throughput                   at least 400 frames/s at 833 ps  406.40 frames/s
Latency                      at most 24 cycles                23 cycles, hold-off 3,864 cycles
Workload power               at most 50 mW at TT              42.05 mW
Outline and pins             the low-power revision's         frozen check passed, die 30,175 um2
===========================  ===============================  ===================================

The power splits into 23.51 mW of the memories (their views and the
per-macro figures), 3.35 mW of the clock tree and the rest in the other
standard cells. It is 20% above the low-power revision's 34.93 mW, in line
with the clock's 1.2 times. The drop rises from 0.67% and 0.66% with the
clock and the memories' larger figures.

16.7 Verification
-----------------

The grade's RTL is the low-power revision's, so every RTL check of
section 15.4 holds for it. The sign-off bench, coverage and mutants ran on
it at the grade's period in run 16, with the low-power revision's figures
(lines 99.0%, branches 97.2%, mutants 27 of 30 and 19 of 20 in control
logic, the same four survivors). The gating check runs on the grade's RTL
with its own design file (`make gating_check_fast`, 11 of 11 runs, both
hazard assertions evaluated in every run), and the four planted faults of
the low-power revision are entries of the grade's configuration too, all
caught. The RTL sweep against the low-power RTL (`make fast_points`) finds
every flip-flop, clock gate, memory input pin and output equal, with none
undecided. `make fast_rtl_checks`, run by CI, repeats the mutants, the
gating check and the sweep whenever the two RTL copies differ.

On the final netlist, `make scan_frame` shifted random data through all
sixteen chains, reset the block and ran the workload at 833 ps, with every
chain bit and all 1,474,560 output beats as expected. The other own checks
(scan flush, four-state reset run, targets) and the spare cell check
passed on the same layout.

17. Code-clip revision
======================

The code-clip revision is the 1.2 GHz grade with two changes of its RTL.
The output codes 0x0000 and 0xFFFF are kept off the stream, for a chip
whose video mux takes those codes for its timing reference codes, in the
manner of the reserved 8-bit codes of ITU-R BT.656: a pixel `q` of 0x0000
or 0xFFFF is sent as `q ^ 1`, and every other pixel passes unchanged, in
every frame. And `s_axis_tready`, `m_axis_tvalid` and `frame_error` are
low in every cycle of the synchronized reset, its first included
(*Gummite-DDE interface*, sections 3.3, 6 and 8). No register, stage or
state is added: the latency stays at 23 cycles and the frame-start
hold-off at 3,864 cycles.

It is laid out afresh with the grade's flow, settings and constraints, in
the grade's outline and with its pins, and signed off at 833 ps. It meets
every target of the 1.0 GHz parts too: setup at the longer period follows
from setup at 833 ps, and the hold, transition and drop limits of the
grade are the same as those parts' or tighter. From release 1.4 it serves
both bins. The low-power revision and the grade stay buildable and signed
off with the full code range and the earlier reset behaviour. Its sign-off
configuration is `signoff/gummite_dde_codeclip.toml`, which includes the
grade's limits, with the design file `designs/gummite_dde_codeclip.json`;
it is built in `build/codeclip`.

17.1 Change
-----------

The RTL patch `designs/gummite_dde_codeclip.patch`, applied after the
low-power patch to a copy under `build/codeclip` (`make codeclip_rtl`),
adds to the stream output a detector of the two codes on its `pixel`
input and feeds the lane and beat registers `{pixel[15:1], pixel[0] ^
reserved_code}`. The rule sits between the enhance's output pixel register
and the bit 0 registers `lanes[0]`, `lanes[16]`, `lanes[32]` and
`beat_data[48]`, where the grade has half a period of setup slack, and it
changes no register.

The patch `designs/gummite_dde_codeclip_reset.patch`, applied after it,
gates the three ports at the top level: each is its register ANDed with
the complement of the synchronized reset. The port registers take the
synchronized reset at the edge after it rises, as every control register
does, so without the gate each port shows its last value in the first
cycle of the reset, and a beat can transfer at the end of that cycle and be
lost. Clearing the port registers from the OR of the synchronizer's first
stage and its output would keep the ports driven by registers alone, but
the first stage would then feed three more flip-flops, so that the pin's
metastability could reach the ports. Sign-off's crossings check fails that
structure (the first of two stages must feed one flip-flop and nothing
else), so the gate takes the second stage only. A port's path then starts
at the reset register too, and where the port register and the reset
switch at the same edge the port can pulse within the first cycle of the
reset, while it is low at every rising edge.

Both patches are combinational. `make codeclip_synth` synthesizes the
result, the reference of the equivalence checks.

17.2 Layout
-----------

`make codeclip` runs the grade's stages (section 16.3) on the code-clip
synthesis in `build/codeclip/flow`, with the grade's 42 spare cell groups
(section 16.5), and then the ECO revision's repair and routing stages on
the routed database, as for the grade. The frozen section of the
configuration holds the ports, pins, pin order and outline to the grade's
routed layout, so that the chip's floorplan and its routing to the block
stay as they are.

One stage is the revision's own. Both SDCs hold every pin of a clock path
to 80 ps (`set_max_transition -clock_path`), and data pins to 90 ps. After
the repair stages, the tree net `clknet_4_0_0_clk_core`, which a BUFx12f
drives over 286.5 um of wire to 11 loads, four of them the memory clock
buffers of north-west register files, reached 90.3 ps at SS in the layout
tool's extraction; the repair stages do not touch clock nets. The stage
`flow/clock_split.tcl` (`14_clock_split`) takes each tree net that feeds
memory clock buffers and has any pin over 72 ps at SS in the layout tool's
extraction, and moves that net's memory clock buffers to a copy of its
driver, placed beside the driver and fed from the driver's own input. The
net above gains only a short stub, the reach to the memories becomes the
copy's own net, and the memory buffers keep the arrival of the same tree
level. The 72 ps bound lies 8 ps under the limit, because sign-off's
extraction read the pins of these nets up to 5.2% slower than the layout
tool's. The stage adds one BUFx12f, moves no cell of the base, routes the
three nets that it changes, and fails if any clock pin is still over 72 ps
at SS; on this layout the worst is then 67.0 ps.

Sign-off's electrical check here judges clock pins against the 90 ps
design-wide limit alone, so `make clock_slew` stands in for the clock-path
limit: it extracts the routed layout as for the hand-off, and the
independent timer writes every clock pin's slew in both modes at SS, TT
and FF with the limit that the SDC sets; any pin over it fails (section
17.3).

17.3 Results
------------

The revision's figures are those of its sign-off in run 20 unless a row
names an own check, and are given in the following table.

===========================  ===============================  ===================================
Target                       Limit                            Run 20
===========================  ===============================  ===================================
Setup, `func`                zero WNS at SS, TT and FF,       +10.1 ps at SS (TT +133.5, FF
                             833 ps, 30 ps uncertainty,       +193.3); the gated ports' output
                             5% OCV                           paths within the worst output
                                                              slack of +65.5 ps at SS
Setup, `shift`               10 ns                            +5.58 ns at SS
Hold                         every corner, 10 ps uncertainty  +8.7 ps at FF (SS +37.5, TT +20.9)
Data transition              90 ps                            worst 80.4 ps at SS
Clock transition             80 ps on every clock pin         worst 66.6 ps at SS, none over 80
                                                              in either mode at SS, TT and FF
                                                              (`make clock_slew`, own check);
                                                              clock pin slew 39.8 ps at TT
SLVT share                   at most 28% of cells             11.9% (own check)
Hold buffers                 under 10% of cell area           2.29% (own check)
Static drop                  at most 2% a rail, memories at   VDD 0.79%, VSS 0.79%
                             2.4 and 1.44 mW
Layers                       signals M1 to M7                 signals on M2 to M7
Throughput                   at least 400 frames/s at 833 ps  406.40 frames/s
Latency                      at most 24 cycles                23 cycles, hold-off 3,864 cycles
Workload power               at most 50 mW at TT              42.01 mW at 833 ps
Outline and pins             the grade's                      frozen check passed on ports, pins,
                                                              pin order and outline
===========================  ===============================  ===================================

The register skew is 21.6 ps at SS, inside the tree builder's 30 ps target,
and the port registers lie within 7.7 ps of their mean arrival. The
memory clock buffers moved by the clock split stage keep their tree level.
The worst setup path at SS, +10.1 ps, runs from `u_config_registers.low[0]`
to the coordinates unit, and the worst hold path at FF, +8.7 ps, between
two registers of the splat unit.

At 1.0 GHz the workload takes the same cycles, so the dynamic power scales
with the clock and the leakage stays: 1.64 + (42.01 - 1.64) x 0.833 =
35.3 mW at TT, with the memories' per-macro figures scaled to the clock in
the same way (2.0 and 1.2 mW). This is a scaled figure, not a run.

`make check_spares` on this layout finds the 546 spare cells of the
grade's 42 groups at their places, tied low and dont_touch, and every
standard cell within 25.27 um of a group.

17.4 Verification
-----------------

The bench runs with the revision's own cases, `tests/cases_codeclip`,
generated by the model with the code rule, and the plus-argument
`+code_clip`, under which its frame-0 identity check and flat-frame check
expect the clipped code and every output pixel is checked against 0x0000
and 0xFFFF, with a message that names the code. The released revisions'
runs keep their plus-arguments and case data. The directed case `codes`
drives outputs to 0x0000, 0x0001, 0xFFFE and 0xFFFF through the identity
frames after reset, through the clamp at both ends and through flat frames
whose curve value is 0 or 65535, with 0x7FFF and 0x8000 passing unchanged.
The revision's `reset` run takes `+reset_entry`, which adds six resets in
mid-traffic and holds the three ports low, and both streams without a
transfer, from the third edge with `rst_n` low to the end of the
synchronized reset (*Gummite-DDE test plan*, section 4.3). `make
test_codes_grade` and `make test_reset_entry_grade` run both on the grade's
RTL and final netlist, and both fail there with messages that name each
code, each port and a transfer on each stream.

In run 20 the bench passed its twelve runs on the RTL and, from four start
states each, on the synthesis and final netlists. Coverage was 99.0% of
lines and 97.2% of branches, and the mutants 27 of 30 and 19 of 20 in
control logic, against bars of 85% and 70%. The sign-off command's mutant
draw rarely reaches the code rule's expressions, so its four planted faults
are entries of the configuration, and each was caught by the workload run:
one detector bit dropped, the XOR replaced by an OR, the rule applied
before the clamp and the rule applied on the wrong register.

The layout netlist is equal to the patched RTL's synthesis (`equiv`) and
to the RTL (`rtl`, 813 compare points on random cycles, as for the
grade). `make codeclip_points` sweeps the code-clip RTL against the grade's
RTL: exactly the data inputs of `lanes[0]`, `lanes[16]`, `lanes[32]` and
`beat_data[48]` and the outputs `s_axis_tready`, `m_axis_tvalid` and
`frame_error` differ, and none is undecided. The crossings check finds the
reset pin reaching the two-stage synchronizer alone.

The gating check ran its twelve runs with both hazard assertions on the
code-clip RTL (`make gating_check_codeclip`). On the final netlist the
scan flush, the four-state reset run, the targets and `make scan_frame` at
833 ps with the code rule (every chain bit and all 1,474,560 beats as
expected) passed: seed 1 in run 20, and seeds 2 to 4 after run 19 on the
same netlist, which the clock split stage of run 20 left byte for byte as
it was (it moves one cell and reroutes three nets). Sign-off's DRC checked 65 of the die's 325 windows, as
for the other revisions.
