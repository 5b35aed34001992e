.. ===========================================================================
.. integration.rst   Notes for chip integration of gummite_dde
.. ===========================================================================

===============================
Gummite-DDE integration notes
===============================

1. Block
========

`gummite_dde` is a flat hard block with one clock, `clk_core`, at 1.0 GHz.
Its outline, pins, supplies and timing budgets are fixed at RTL freeze and
given below. The functional behaviour at the ports is specified in the
interface document (*Gummite-DDE interface*).

2. Pins
=======

Both streams use the south edge on M5, at a pitch of 0.96 um, the input
stream under the west half and the output stream under the east half.
Each stream reads from west to east as TVALID, TREADY, TUSER, TLAST and
then TDATA from bit 0 to bit 63. The neighbours share one channel with the
block, so their pins must follow the same order. The west edge holds, from
the south corner up on M4, `frame_error`, `rst_n`, `clk_core`, `scan_en` and
then `scan_in[i]` and `scan_out[i]` for each chain. The exact places are in
the pin order file `flow/pin_order.txt`, which the layout reads.

3. Timing budgets
=================

The port budgets are taken from the mean clock arrival at the block's
registers, so the top must deliver `clk_core` with the block's own insertion
delay counted. The budgets are given in the following table.

==============================  ==================  ========================
Port group                      Budget at 1.0 GHz   Reason
==============================  ==================  ========================
`s_axis_*`, `m_axis_tready`     input delay 400 ps  correction block abuts
`m_axis_*`, `s_axis_tready`,    output delay 450    video mux one block
`frame_error`                   ps                  away
`rst_n`                         1.0 ns to the       asynchronous, two-stage
                                synchronizer        synchronizer inside
scan ports, mode `shift`        4.0 ns at 100 MHz   tester interface
==============================  ==================  ========================

Every input sees a BUFx4 driver and every output a 10 fF load. The latency
through the block is 23 cycles from input handshake to output handshake,
and the overlay path of the top must be matched to it.

4. Test
=======

Sixteen scan chains of equal length run from `scan_in[i]` to `scan_out[i]`.
In mode `shift`, `scan_en` is 1 and `scan_clk` runs at 100 MHz on
`clk_core`. Each chain inverts where its flop count makes it, because the
ASAP7 scan flip-flop has only an inverted output. `rst_n` must be held high
through scan shift.

5. Supplies
===========

VDD and VSS are fed from bumps over the macro band on the M9 mesh. M8 and
M9 carry only power, and no signal of the block uses them. The block's own
static drop is held to 2% of the supply on each rail, so the top's share of
the drop budget must be taken from what remains.

6. Hand-off views
=================

`make handoff` builds the views in the following table from the routed
database.

=============  =====================================================
View           Contents
=============  =====================================================
GDS            the final layout, macros as black boxes
LEF            the abstract with pins and blockages
Liberty        one timing view a corner (SS, TT, FF), each written
               in a session of its own
Netlist        the routed Verilog netlist
SPEF           parasitics a corner
SDC            the mode constraints of `constraints/`
=============  =====================================================

The timing views are written from the mission-mode constraints without the
inputs' driving cell. Their setup and hold figures include the 5% derate of
the constraints, but their clock-to-output arcs do not, so the top must
derate the block as a cell and leave its checks underated. The SPEF files
of the three corners come from the one set of extraction rules that the
kit has.

