.. ===========================================================================
.. verification.rst   Gummite-DDE test plan
.. ===========================================================================

=========================
Gummite-DDE test plan
=========================

1. Approach
===========

The top-level testbench drives the ports of `gummite_dde` and checks every
output beat against the bit-exact Python reference model in `model/`. The
model is written from the specification (*Gummite-DDE specification* and
*Gummite-DDE interface*), and writes the expected results of each case into
`tests/cases/`. The testbench is written from the same documents by an
author who wrote no RTL. It reads the case files with `$readmemh`, keeps no
state of its own design beyond what the documents state, and ends each run
with the line `BENCH PASS` or `BENCH FAIL`.

2. Case files
=============

Each case `NAME` has three files in `tests/cases/`, all written by
`model/make_cases.py`.

=====================  =======================================================
File                   Contents
=====================  =======================================================
NAME_in.hex            input beats, one 68-bit word per line (17 hex digits)
NAME_out.hex           expected output beats, same word format
NAME_info.hex          counts, one 32-bit word per line (8 hex digits)
=====================  =======================================================

A beat word is `{control[1:0], tuser, tlast, tdata[63:0]}`. With `control`
zero the word is a beat. A word with `control = 2'b11` is a reset marker:
the testbench finishes sending the beats before it, waits a number of cycles
given in its data bits 31:0, pulses `rst_n` low for 4 cycles and goes on
from the next word. A word with `control = 2'b10` ends the file. The output
file carries the reset marker at the matching place. Output beats expected
before a reset marker may be cut short by the reset: the testbench checks
that those it receives are a prefix of them, in order.

The info file holds, in order: the number of input beats, the number of
output beats, the number of `frame_error` pulses, and the number of frames
that close normally.

3. Workload scene
=================

The workload is generated inside the testbench, from the formula below,
which the model also uses. For frame `f`, line `y` and column `x`::

    h0    = (x * 0x9E3779B1 + y * 0x85EBCA77 + f * 0xC2B2AE3D) mod 2^32
    h1    = ((h0 ^ (h0 >> 15)) * 0x2C1B3C6D) mod 2^32
    h2    = h1 ^ (h1 >> 12)
    noise = (h2 & 511) - 256
    level = 6000 + 5 * x + 3 * y
    hot   = 22000 if (x - 620 - 40 * f)^2 + (y - 520)^2 < 150^2
    hot   = 36000 if (x - 1400)^2 + (y - 1100)^2 < 90^2          (else 0)
    p     = min(max(level + hot + noise, 0), 65535)

The first hot disc moves 40 columns a frame. The frame is 1920x1536 with the
reset configuration and no configuration packet. The model writes the
expected CRC-32 (IEEE 802.3, reflected, initial value and final XOR
0xFFFFFFFF) of each output line, over its pixels in order as 16-bit
little-endian values, into `workload_crc.hex`, one 32-bit word a line for
frame 0 and then frame 1.

4. Runs
=======

The runs are given in the following table. All runs together must finish
in under 40 seconds in Verilator.

==========================  ===================================================
Run                         Checks
==========================  ===================================================
test=workload               two 1920x1536 frames back to back, source always
                            valid, sink always ready; line CRCs against the
                            model; latency bound of 24 on every beat of band 0
                            of frame 0; frame period against the
                            specification; prints FIGURE frame_rate_fps and
                            FIGURE latency_cycles
test=config                 configuration packets between frames, clamping,
                            range and gain changes, unknown index, a range
                            low written alone that shrinks the effective span
test=surplus                more lines than configured, a keyless beat between
                            frames: dropped, `frame_error` pulses, no register
                            change (review fault 1)
test=abort                  early TUSER in band 2, then two complete frames
                            (review fault 2)
test=flat                   flat field, low and span change between frames:
                            no detail (review fault 4)
test=plateau0               plateau 0 gives the identity curve (review fault 5)
test=geometry               width not a multiple of 96, the smallest legal
                            frame, a change of size, last bands of one and
                            two lines that end while the finisher still holds
                            the row before
test=lines                  a short line, a long line, a lost TLAST: damaged
                            frames close abnormally
test=reset                  reset in mid-frame, a beat offered in the first
                            cycle after reset, reset geometry afterwards
                            (review fault 3); in the code-clip revision, with
                            `+reset_entry`, six more resets in mid-traffic
                            and the three ports low and no transfer while
                            the synchronized reset is active (section 4.3)
test=backpressure           random `m_axis_tready` and random gaps in
                            `s_axis_tvalid`
test=flatedge               edge-fix revision, from `tests/cases_edgefix/`:
                            flat frames whose last cell column or row is
                            narrow, values below and above the range, two
                            frames or more of each size; expected beats and
                            the flat frame property of section 4.1
test=codes                  code-clip revision, from `tests/cases_codeclip/`:
                            outputs of 0x0000, 0x0001, 0xFFFE and 0xFFFF
                            through the identity frames after reset and
                            after a reset between frames, through the clamp
                            at both ends, and through flat frames whose curve
                            value is 0 or 65535, with 0x7FFF, 0x8000 and
                            every code one bit from either end passing
                            unchanged (section 4.2)
==========================  ===================================================

The finisher is idle at every frame start, so a frame-start beat meets no
finisher access. In every run whose sink is always ready, each frame-start
beat is therefore held to the latency bound of 24 cycles, including the one
that closes a frame abnormally and waits for the clear (review fault 10).

4.1 Flat frame property
-----------------------

A flat frame at value `V` that follows a normally closed flat frame of the
same value and size must give `curve(V)` at every output pixel. Every vertex
that the slice then weights holds `V`, so the base is `V` and the detail is
zero for any gate and gain. Every non-empty vertex adds its weight to bin
`V >> 10` and an empty one adds nothing. Vertex (0, 0) alone gets more than
7,500 from the 8x2 pixels that every legal frame holds, so exactly one bin
is filled. With a plateau above zero the curve is 0 below that bin and
65,535 from it, which gives::

    curve(V) = (65535 * (V & 1023)) >> 10

With a plateau of 0 the curve is the identity and `curve(V) = V`. The first
frame after a change of size is sliced with `base = p` and is not judged.
The testbench computes the value itself, so the check does not rest on the
model. Revision 1.0 fails it, because its finisher leaves an outer vertex of
a narrow last cell at its range level (*Gummite-DDE specification*, section
4.3). A 1920x1536 frame does not fit a case file, so the model's self-check
applies the same property at that size.

4.2 Output code rule
--------------------

The code-clip revision sends no pixel of 0x0000 or 0xFFFF: such a pixel
leaves with bit 0 flipped (*Gummite-DDE interface*, section 3.3). Its runs
use the case folder `tests/cases_codeclip`, which the model writes with the
rule (`--revision codeclip`), and the plus-argument `+code_clip`. With it
the testbench checks every output pixel of every run against both codes
and fails with a message that names the code, column and line, and its own
frame-0 identity check and flat frame check of section 4.1 expect the
clipped code in place of the input pixel or `curve(V)`. The workload's line
checksums of `tests/cases_codeclip/workload_crc.hex` are those of the
clipped outputs. Without `+code_clip` the runs of the other revisions are
unchanged.

The case `codes` fails on every revision before the code-clip revision, on
the output pixels that it drives to either code: `make test_codes_grade`
runs it on the 1.2 GHz grade's RTL and final netlist and requires the
failure and messages naming both codes. The code-clip configuration also
holds four planted faults of the rule (a detector bit dropped, an OR for
the XOR, the rule before the clamp and on the wrong register), each of
which its bench must catch, because the sign-off command's mutant draw
rarely reaches the rule's few expressions.

4.3 Reset entry
---------------

The synchronized reset rises at the second rising edge that samples `rst_n`
low and falls at the second edge that samples it high again
(*Gummite-DDE specification*, section 8). While it is active,
`s_axis_tready`, `m_axis_tvalid` and `frame_error` must be low
(*Gummite-DDE interface*, section 6), so they must be sampled low from the
third edge with `rst_n` low up to the second edge with `rst_n` high. No
transfer may take place at those edges on either stream, and the splat
clear then keeps the input closed. A transfer at the first or second edge
is still allowed, because the block is not in reset when it is sampled.

The plus-argument `+reset_entry` adds a sequence built in the testbench to a
case run, after the case's own verdict, and needs no case file. The run
fails if either the case or the sequence fails. After every reset the
sequence sends a configuration packet for a 16x4 frame and one such frame,
whose outputs must equal its inputs, and then drops `rst_n` on a falling
edge in one of three settings, each twice: a packet streaming register
writes of an unknown index with TVALID held, in both phases of
`s_axis_tready`; the output stalled after the first line of a second flat
frame, with `m_axis_tready` rising for the second or the third edge with
`rst_n` low; and a keyless beat offered one cycle before or as `rst_n`
falls, so that its `frame_error` pulse is sampled at the second or the third
edge. The second flat frame's outputs are judged by the flat frame property
of section 4.1, so no expected value rests on the model. A last packet and
frame after the sixth reset show the block working normally again. A failure
names the port or stream and the edge, for example `s_axis_tready is high at
the 3rd edge with rst_n low`.

The option belongs to the code-clip revision, which holds the three ports
low in every cycle in which the synchronized reset is active. The sign-off
command takes at most twelve runs from a design file, so the revision's
`reset` run carries the sequence and its run count stays at twelve. The
earlier revisions share the grade's port registers, which clear only at the
third edge with `rst_n` low and are sampled there as in normal operation, so
the sequence is expected to fail on each of them with `s_axis_tready` and
an input transfer in a streaming packet, `m_axis_tvalid` and an output
transfer with the output stalled, and a `frame_error` pulse. It was run on
the grade alone: `make test_reset_entry_grade` runs the grade's own `reset`
run with the option on the 1.2 GHz grade's RTL and final netlist and
requires that failure, a message naming each of the three ports and a
transfer on each stream, and no other error.

5. Surviving mutants
====================

The sign-off mutant run on commit da5b9eb caught 29 of 30 mutants over all
modules and 18 of 20 in control logic, with 2 more proved to change no
output. Three survivors are left. Each got a new test, and each change can
not be seen at the ports, for the reasons in the following table.

==========================================  ====================================================
Mutant                                      Why no port shows it
==========================================  ====================================================
`config_registers`, reset dropped from      The active set is read only inside an open frame,
the active set's clock gate enable          and the frame-start transfer that opens a frame also
                                            loads the whole active set from the written set,
                                            which is reset through its own gate.
`frame_control`, `last_row_room` stuck      The guard waits only when two rows are still being
at 1                                        read at a frame end. A row takes at most 1,382
                                            cycles and a band of W-pixel lines at least 96 * W,
                                            so at most one row is pending then. Shorter bands
                                            need short lines, which close the frame abnormally
                                            before the guard is reached. The geometry run drives
                                            the guard to its boundary.
`stream_input`, `frame_open` stuck at 0     `frame_open` and the frame-ready condition are high
in the frame-start condition                together only in the cycle after a frame-start
                                            transfer, when the input register still holds that
                                            beat and the start condition is low either way.
==========================================  ====================================================

6. Low-power revision
=====================

The low-power revision runs the locked testbench unchanged, with the
edge-fix case folder, because its function is the edge-fix revision's at
every output bit. The testbench cannot see inside the design, so the
gated memory clocks are checked by a bench top of the project's own,
`scripts/gating_check.sv`, which instantiates the testbench and shadows
the twelve memories on the ungated clock (`make gating_check`, run by
`make signoff` and CI). It runs every run of the revision's design file,
and its checks and the hazard cases that the runs meet are given in the
specification, section 15.4. It is seen to fail on four faults that the
sign-off configuration plants: a dropped write, a dropped read and the two
gating mutants below.

The sign-off mutant run on the revision's RTL caught 27 of 30 mutants over
all modules and 19 of 20 in control logic, with one more proved to change
no output. The survivors are given in the following table. The first two
are those of section 5.

==========================================  ====================================================
Mutant                                      Why no port shows it
==========================================  ====================================================
`config_registers`, reset dropped from      as in section 5
the active set's clock gate enable
`frame_control`, `last_row_room` stuck      as in section 5
at 1
`splat_bank`, register file write enable    The memory writes only on an edge of its gated write
pin stuck at 1                              clock, which runs only when a write is pending, so
                                            the pin is redundant outside scan shift. The gating
                                            check catches it, because its shadow memory takes
                                            the pin.
`slice_bank`, held address never loaded     The bank's clock then runs on every access, and the
                                            memory returns the same words, so only the power
                                            shows it. The gating check catches the edges that
                                            the rule does not need.
==========================================  ====================================================

7. Own checks on the layout netlist
===================================

Beside the sign-off command, the project's own checks run on a layout
netlist and its chain list, given as make variables (`CHECK_NETLIST`,
`CHECK_CHAINS`). The simulations among them use the kit's cell models and
the memory models, four-state from X and without timing. Each check is seen
to fail on a bad input (`make test_own_checks`, `make test_scan_frame`). The
checks are given in the following table.

==================  ==========================================================
Target              Checks
==================  ==========================================================
scan_flush          a pattern flushed through every chain, each chain's
                    length, inversion and ends against the chain list
reset_xcheck        no control output unknown after reset, and the
                    configuration registers at their reset values
check_targets       utilization, outline, aspect, pin order, SLVT share and
                    hold buffer area
scan_frame          random data shifted through every chain, then a reset and
                    a checked run of the testbench (section 7.1)
==================  ==========================================================

7.1 Scan shift and frame
------------------------

The gated memory clocks have one hazard that no RTL simulation can reach,
because the chains exist only in the layout netlist. `make scan_frame`
(`scripts/scan_frame.sv`) instantiates the locked testbench unchanged, holds
its clock low and drives the netlist's ports itself. With `scan_en` high and
the 100 MHz scan clock on `clk_core`, it shifts seeded random data into all
sixteen chains for twice the longest chain plus 64 cycles (1,328 cycles for
chains of 632 flip-flops), so that every flip-flop, and through them every
memory pin, takes random values after the X of power-up. Every bit that
leaves a chain after its first pass must equal the bit that entered one
chain length earlier, inverted by the chain's parity. Every memory clock pin
must take every scan edge, since the test enable opens every gate, and no
memory enable or address may be unknown once the chains are full. `scan_en`
then falls with the clock stopped, and the testbench asserts `rst_n` for 8
cycles and makes one of its runs (`SCAN_FRAME_TEST`, by default the
workload with its two 1920x1536 frames) with all of its own checks. A wrong
or unknown chain bit, a missing memory edge, a testbench error, an output
beat count other than the case's, or a result line missing from the log
fails the check.

The run shows that the chains load every flip-flop through the gated
clocks, and that one reset after a shift returns the block to the behaviour
that the testbench expects, although the shift has written the memories at
random. It does not show capture, or the timing of the shift and of
`scan_en`, which the sign-off command's mode `shift` covers. Nor can it
show a held word or a pending write that the reset fails to clear, because
the splat clear and the first frame's slice writes overwrite both before
any grid is sliced. Each run uses one seed (`SCAN_FRAME_SEED`, 1 unless
given). The release run uses seed 1; seeds 2, 3 and 4 were run once more on
the final netlists of the low-power revision (at 1.0 ns) and of the grade
(at 0.833 ns) with `make scan_frame SCAN_FRAME_SEED=N`, on the layouts of
runs 14 and 16, and all six runs passed with no wrong chain bit and every
output beat of the workload as expected.

7.2 Clock-path transitions
--------------------------

Both SDCs hold every pin of a clock path to 80 ps with
`set_max_transition -clock_path`. The sign-off command's electrical check
here judges clock pins against the design-wide limit alone (90 ps, 120 ps
in the base revision), so `make
clock_slew` (`scripts/clock_slew.tcl` and `.py`) stands in for that part:
it extracts a revision's routed DEF as for the hand-off, reads the routed
netlist, each corner's Liberty and each mode's SDC in the independent
timer with clocks propagated, takes each clock's limit from the timer's
own `write_sdc`, and writes every pin that a clock reaches with its slew.
A pin over its limit fails the check, and so does a session that did not
finish, a line that is not understood, a clock pin without a limit and an
SDC with none. `make test_clock_slew` shows it failing on the func SDC
with the limit lowered to 60 ps and on that SDC without its clock-path
line. It runs among the code-clip revision's own steps in `make signoff`;
on the other revisions it was run by hand for run 20.
