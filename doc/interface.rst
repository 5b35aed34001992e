.. ===========================================================================
.. interface.rst   Gummite-DDE ports, registers and stream rules
.. ===========================================================================

=====================
Gummite-DDE interface
=====================

1. Ports
========

All ports are synchronous to `clk_core` except `rst_n`. The ports are given
in the following table.

======================  ===  =====  =============================================
Port                    Dir  Width  Function
======================  ===  =====  =============================================
clk_core                in   1      core clock, also the shift clock in test
rst_n                   in   1      reset, active low, asynchronous at the port
s_axis_tdata            in   64     four 16-bit pixels, pixel 0 in bits 15:0 and
                                    first in raster order
s_axis_tuser            in   1      frame start, on the first beat of a frame
s_axis_tlast            in   1      line end, on the last beat of each line
s_axis_tvalid           in   1      input handshake
s_axis_tready           out  1      input handshake, driven by a register
                                    (section 8)
m_axis_tdata            out  64     output pixels, same format as the input
m_axis_tuser            out  1      copy of the input beat's TUSER
m_axis_tlast            out  1      copy of the input beat's TLAST
m_axis_tvalid           out  1      output handshake, driven by a register
                                    (section 8)
m_axis_tready           in   1      output handshake
frame_error             out  1      one-cycle pulse for each stream fault
scan_en                 in   1      scan shift enable, clock gate test enable
scan_in                 in   16     scan chain inputs
scan_out                out  16     scan chain outputs
======================  ===  =====  =============================================

Both streams follow the AXI4-Stream handshake. A transfer takes place in a
cycle in which TVALID and TREADY are both high. The block never withdraws
`m_axis_tvalid` or changes the output beat before its transfer.

2. Configuration registers
==========================

A configuration packet writes the registers. The values are clamped as they
are written, kept in a written copy, and copied to the active (shadow) set
when the next frame starts. The reset values describe a full 1920x1536 frame.

=====  ===============  =====  ===================  ==========  =====================
Index  Register         Width  Legal range          Reset       Clamping of value `u`
=====  ===============  =====  ===================  ==========  =====================
0      frame width      11     8 to 1920, step 4    1920        min(max(u & ~3, 8), 1920)
1      frame height     11     2 to 1536            1536        min(max(u, 2), 1536)
2      range low        16     0 to 65,534          0           min(u, 65534)
3      range span       16     1 to 65,535          65,535      min(max(u, 1), 65535)
4      noise gate       16     0 to 65,535          64          min(u, 65535)
5      detail gain      8      0 to 255 (4.4)       24 (1.5)    min(u, 255)
6      histogram        22     0 to 4,194,303       131,072     min(u, 4194303)
       plateau
=====  ===============  =====  ===================  ==========  =====================

The value `u` is the beat's bits 31:0, read as unsigned. At frame start the
effective span becomes `min(span, 65535 - low)`, and the range scale is
computed from it (see *Gummite-DDE specification*, section 4.1). A write of
the low or the span starts a divide of 27 cycles, and a frame start waits
for it to end.

3. Beats on the input
=====================

3.1 Beat kinds
--------------

Each beat taken at the input is one of the kinds in the following table,
decided by its TUSER and TLAST bits and by the state at that time.

=======================  =========================================================
Beat                     Effect
=======================  =========================================================
TUSER and TLAST, data    Key beat. Closes any open frame abnormally, ends any open
equal to the key         packet and opens a configuration packet.
TUSER and TLAST, other   Dropped with a `frame_error` pulse. Closes any open frame
data                     abnormally and ends any open packet.
TUSER, no TLAST          Frame start. Closes any open frame abnormally, ends any
                         open packet, and opens a frame. Its pixels are line 0.
No TUSER, packet open    Register write: index in bits 63:56, value in bits 31:0.
                         Unknown indices are ignored. A beat with TLAST writes
                         its register and then ends the packet.
No TUSER, frame open     Pixel beat of the current line. TLAST ends the line.
No TUSER, nothing open   Dropped with a `frame_error` pulse. Registers do not
                         change.
=======================  =========================================================

The key is the 64-bit value `0x4744_4445_434F_4E46`. No frame of the legal
minimum width of eight pixels carries TUSER and TLAST on one beat, so a key
beat is never mistaken for pixels. A frame that lost its last lines is closed
by the next key beat, so a new configuration always takes effect at the next
frame start.

3.2 Lines and frames
--------------------

A line ends at the beat that carries TLAST. A line whose length is not the
configured width marks the frame as damaged. A lost TLAST therefore joins
two lines into one long line, and the frame ends one line later than sent,
normally at the next TUSER beat, which closes it abnormally. Pixels beyond the configured
width add nothing to the grid, and are sliced at the last column. A frame
is open from its TUSER beat until the TLAST beat of line `H - 1`, where `H`
is the configured height.

A frame closes normally at the end of line `H - 1` when no line was damaged.
Its grid, range mapping and curve then become the ones that the next frame
is sliced with. A frame closes abnormally when a TUSER beat arrives while it
is open, or at the end of line `H - 1` when a line was damaged. An abnormal
close pulses `frame_error`, clears the splat banks and the histogram in 128
cycles, returns the splat slot pointers to their state at the frame's start
and reuses its slice frame slot. Its grid and curve are discarded, and the
previous ones stay in use.

Surplus lines after line `H - 1` arrive with no frame open and no TUSER, so
each of their beats is dropped with a `frame_error` pulse and no register
changes.

3.3 Output stream
-----------------

The output carries one beat for every pixel beat of the input, in order,
with the input beat's TUSER and TLAST. Configuration beats and dropped beats
produce no output. The latency from an input handshake to the output
handshake of the same beat is 23 cycles when the output is not held off and
no finisher access falls between them. The bound of 24 cycles holds under
those conditions. Each finisher access that holds back one of the beat's
pixels at the head (section 5) adds one cycle, and the latency is then at
most 25 cycles.

An output pixel of the code-clip revision lies in 0x0001 to 0xFFFE in
every frame, so that the codes 0x0000 and 0xFFFF stay free for the chip's
timing reference codes: a pixel `q` of 0x0000 or 0xFFFF is sent as `q ^ 1`
(0x0001 or 0xFFFE), and every other pixel passes unchanged. The other
revisions send every code from 0x0000 to 0xFFFF, saturated and zero
outputs included (section 8).

4. Handshake rules
==================

`s_axis_tready` is registered. It rises only in the cycle after a cycle in
which `s_axis_tvalid` was high and the beat then waiting could proceed, and
it falls in the cycle after every transfer. A beat therefore waits exactly
one cycle in the input register before the serializer takes it, unless a
finisher access comes between.

A waiting beat proceeds when the conditions in the following table hold.

=====================  ======================================================
Beat                   Condition
=====================  ======================================================
Pixel beat             output credit available and the serializer free in
                       the cycle after the transfer
Frame start            output credit available and the serializer free in
                       the cycle after the transfer, as for a pixel beat;
                       no frame open, no clear running, no range scale
                       divide running, the previous frame's grid and curve
                       swapped in, and not the cycle right after a register
                       write's transfer
Key or other TUSER     no frame open and no clear running
beat
Any other beat         no clear running
=====================  ======================================================

A TUSER beat that waits while a frame is open closes that frame abnormally
at once (with its `frame_error` pulse), and proceeds after the 128-cycle
clear. A frame start that waits while the finisher and tone builder complete
the previous frame proceeds when they are done. The frame-start hold-off is
given in the specification, section 12.

5. Requests that meet
=====================

The outcome where two requests meet on one resource is given in the
following table.

==========================================  ====================================
Requests                                    Outcome
==========================================  ====================================
Finisher access and a pixel at the head     The access goes first. The pixel
                                            waits one cycle in the serializer.
Splat clear and a finisher access           The clear goes first. An abnormal
                                            close cancels the finisher's row.
Register write and frame start              Cannot meet: a beat is one or the
                                            other. The write takes effect at
                                            the next frame start after it.
TUSER beat and an open frame                The frame closes abnormally before
                                            the TUSER beat is taken.
Finisher slice write and a pixel's slice    Cannot meet: the write uses a
read                                        bubble, which carries no pixel.
Pixel update and finisher read of one       The finisher reads the updated
splat word                                  word through the forward mux.
==========================================  ====================================

6. Reset
========

While the synchronized reset is active, `s_axis_tready`, `m_axis_tvalid` and
`frame_error` are low, and the configuration takes its reset values. After
reset ends, the block clears every splat word and histogram bin in 128
cycles and computes the reset range scale. `s_axis_tready` first rises one
cycle after the first cycle, after that clear, in which `s_axis_tvalid` is
high. A beat offered in the first cycle after reset ends therefore waits for
the clear and is then taken normally. After reset no grid and no curve
exist, so the base is the pixel and the curve is the identity, and each
output pixel equals its input pixel until a first frame has completed. In
the code-clip revision an input pixel of 0x0000 or 0xFFFF in those frames
leaves as 0x0001 or 0xFFFE, by the rule of section 3.3.

A reset in mid-traffic discards every beat in flight and any open frame or
packet, without a `frame_error` pulse. Output beats that were not
transferred before reset are lost.

7. Errors
=========

`frame_error` is a one-cycle pulse, driven by a register (section 8), in
the cycle after the event. The events are a dropped beat, and an abnormal frame close
(by a TUSER beat or at the end of a damaged frame). One beat gives at most
one pulse.

8. Revisions
============

The six revisions have the same ports, registers, stream rules and errors.
They differ in the output rules given in the following table.

==============  =============  ===============================================
Revision        Release        Flat frame of a size that is not a multiple of
                               96 in width or height
==============  =============  ===============================================
base            1.0, 1.0.1     may show detail near the narrow edge, up to
                               2,161 counts off the curve value in the bench
                               case at 8x2 (*Gummite-DDE specification*,
                               section 4.3)
ECO             1.0, 1.0.1     as the base revision
edge-fix        1.1            every output pixel after the first frame of a
                               size is the curve value (edge fill, section
                               4.3.1)
low-power       1.2            as the edge-fix revision, with the memory clocks
                               stopped where no access needs them (section 15)
1.2 GHz grade   1.3            as the low-power revision, at `clk_core` of
                               1.2 GHz (section 16)
code-clip       1.4            as the 1.2 GHz grade, with the output codes
                               0x0000 and 0xFFFF sent as 0x0001 and 0xFFFE
                               (section 3.3; specification, section 17)
==============  =============  ===============================================

The revisions also differ in the first cycle of the synchronized reset, as
given in the following table. Only the code-clip revision meets section 6
as written.

==============  =============================================================
Revision        `s_axis_tready`, `m_axis_tvalid` and `frame_error` in the
                first cycle of the synchronized reset
==============  =============================================================
base to grade   driven by their registers alone, which take the reset at the
                end of that cycle, so each can still be high in it, and a
                transfer on either stream can take place at its end; low from
                the second cycle
code-clip       each is its register ANDed with the complement of the
                synchronized reset, so it is low from the first cycle; the
                register and the reset can switch at the same edge, so a port
                can pulse within that cycle, but it is low at every rising
                edge
==============  =============================================================

At a width and a height that are both multiples of 96, 1920x1536 among
them, every revision up to the 1.2 GHz grade gives the same output for every
input. The code-clip revision gives the same output as the others except
where they send 0x0000 or 0xFFFF, and there it differs in bit 0 alone. From
release 1.4 the code-clip revision serves both bins, at 1.0 GHz and at
1.2 GHz; the low-power revision and the grade stay buildable and signed off
with the full code range.
