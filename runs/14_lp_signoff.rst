.. ===========================================================================
.. 14_lp_signoff.rst   Low-power revision laid out and signed off
.. ===========================================================================

==============================================
Run 14: low-power revision laid out and signed
==============================================

1. Run
======

Run 14 is the first layout series and the first whole sign-off of the
low-power revision (specification, section 15). `make lp` built it from
the revision's own synthesis through the base stages in `build/lp/flow`
and the ECO repair and routing stages in `build/lp` (about 4 minutes of
layout on 8 threads). The sign-off run `signoff run
signoff/gummite_dde_lp.toml -j 8 --record` ran from 15:47 to 16:42 on the
layout and configuration of commit ef8ee42 (`build/lp/final.def`, sha256
c8d57415bfbf8cbf), while the continuous integration ran beside it for half
an hour. Its faults check ran with the stricter gating check of commit
2b85e16, which was on disk by then. It ended SIGNOFF PASS with 30 checks
passed; antenna, rebuilt and levels had nothing to judge, and record wrote
the revision's 17 figures into `runs/signoff.csv`. Verdict lines and notes
are in `14_lp_signoff_excerpt.txt`, the long steps' times in
`14_lp_step_times.txt` (the activity run took 30.0 of its 120 minutes on the
loaded machine).

2. Layouts
==========

Four layouts were judged at the flow's own reports before the sign-off, as
given in the following table. Each changed only the memory clock gates.

===================================  ==========================================  ======================================
Memory clock gates                   Seen                                        Cause and change
===================================  ==========================================  ======================================
x1 gate, tapped directly             gate output slew 143 ps at SS on all 20     the x1 gate drives the 25 fF memory
                                     memory clock pins (limit 80 ps); memories   clock pin; sized by the flow to the x4
                                     up to 127 ps late                           gate
x4 gate, tapped directly             83 to 86 ps on the 20 gate outputs after    still too weak at 25 fF; sized to the
                                     routing                                     x8 gate (table 37 ps)
x8 gate, tapped directly             153 ps at the gates' clock inputs           four 5.7 fF clock inputs on one tap;
                                                                                 each memory's gates hung on an LVT
                                                                                 BUFx16f of their own
x8 gate behind a buffer              no slew over its limit; setup +20.3 ps at   signed off
                                     SS, hold +10.6 ps at FF (flow)
===================================  ==========================================  ======================================

A first sign-off ran on the layout with x1 gates before the ECO stages were
added. Its electrical check failed with 13 data pins over 90 ps at SS
(worst 96.3 ps at `rebuffer2554/A`), which the flow's own extraction had
left under the limit, and the run was stopped when the gates changed. The
ECO revision's repair, run once on the routed database, took those nets 10%
under the limit (12 cells added, 9 resized, none moved).

3. Figures
==========

The low-power revision's figures are given in the following table beside
the edge-fix revision's (run 11), from the sign-off command unless the row
says otherwise.

======================================  ====================  ====================
Figure                                  Edge-fix (run 11)     Low-power (run 14)
======================================  ====================  ====================
Setup slack func, SS / TT / FF          +23.3 / +231.2 /      +25.3 / +211.5 /
                                        +322.7 ps             +310.8 ps
Setup slack shift, SS / TT / FF         +5.52 / +5.66 /       +5.46 / +5.62 /
                                        +5.73 ns              +5.71 ns
Hold slack, SS / TT / FF                +27.7 / +16.7 /       +38.8 / +23.4 /
                                        +7.6 ps               +10.2 ps
Worst data transition                   77.9 ps at SS         78.2 ps at SS
Clock pin transition                    42.1 ps at TT         41.9 ps at TT
Standard cells, cell area               63,001, 8,678.8 um2   69,011, 9,176.1 um2
Cells at synthesis                      45,832                46,913
Hold buffers, share of cell area        1.61% (own check)     1.97% (own check)
SLVT share                              7.4% (own check)      3.6% (own check)
Power, workload at TT                   87.73 mW              34.93 mW
Drop, VDD and VSS                       1.92%, 1.54%          0.67%, 0.66%
Frame rate, latency                     338.53 frames/s, 23   338.53 frames/s, 23
Lines, branches covered                 99.0%, 97.2%          99.0%, 97.2%
Mutants caught, all and control         28 of 30, 18 of 20    27 of 30, 19 of 20
Gate-level runs                         22 of 22              22 of 22
rtl compare points on random cycles     810 of 32,012         804 of 32,140
======================================  ====================  ====================

The frozen check found no change of ports, pins, pin order or outline
against the edge-fix layout. The own checks passed on this layout: 16 of 16
scan chains flushed, the four-state reset run left no control output
unknown, and the target check passed (`build/own_checks_lp`).

The worst setup path at SS runs from splat bank 6's read data through its
accumulate loop to its write data (+25.3 ps), as in the other revisions,
and the worst hold path at FF is a scan path inside the finisher's blur
window.

4. Power
========

The expected and measured power are given in the following table, in mW
at TT on the workload. The expectation is that of section 15.2 of the
specification, made from the gating check's edge counts before the layout
(`14_lp_memory_clocks.txt`).

=================================  ========  ========  ========
Part                               Edge-fix  Expected  Measured
=================================  ========  ========  ========
Register files, view power         44.22     1.85      1.71
Slice SRAMs, view power            11.28     0.55      0.55
Memories, specification's figures  17.60     17.60     17.60
Standard cells                     14.63     14.63     15.08
Block                              87.73     34.63     34.93
=================================  ========  ========  ========

The block is 0.9% over the expectation, within the 10% asked for. The
register files' view power is 0.14 mW under it, because the expectation
took their signal pins' power from the edge-fix sign-off, which the gated
layout's signal pins do not reach. The standard cells are 0.45 mW (3.1%)
over it, because the layout holds 6,010 more cells than the edge-fix
revision's, the 20 new clock gates and their buffers among them, and the
expectation priced none of them. The workload's power fell by 60.2%
against the 43% asked for.

Of the standard cells' 15.08 mW, the 376 cells of the clock tree take
2.75 mW (18.2%) and the 10,109 flip-flops 6.02 mW (39.9%), 5.79 mW of it
internal power, most of which is clock-pin energy. 5,635 of the 10,109
flip-flops sit behind a clock gate. The power report shows five groups of
enable flip-flops clocked every cycle while they hold, as given in the
following table.

==========================  ==========  ======
Registers                   Flip-flops  mW
==========================  ==========  ======
output FIFO entries         720         0.84
splat read-out word         256         0.31
input stream registers      237         0.31
frame control               105         0.12
held slice words            36          0.04
==========================  ==========  ======

They were not gated in this revision. Together they take 1.62 mW, less
than the goal's remaining 15 mW, and a register behind a clock gate that
the edge-fix revision lacks has no partner in the equivalence sweep, which
ties such gates' outputs low, so it would be left unproved there.

5. Hand-off views
=================

`make handoff_lp` built the revision's views from this layout, and `make
handoff_timing_lp` timed them alone in OpenSTA and compared them with this
sign-off run (`14_lp_handoff_sdc.txt`): every figure agreed within 0.2 ps
in both modes at SS, TT and FF. `make handoff_pins` found the LEF's 174 PIN
blocks equal to the base revision's, byte for byte, as are the ECO and
edge-fix revisions'.

6. Not checked
==============

The faults check of this run planted the two faults of commit ef8ee42; the
two gating mutants added as faults in commit 2b85e16 were seen caught by
the gating check outside sign-off and are judged first in release 1.2. The
DRC deck ran on 65 of the die's 325 windows. The memory paths, power and
drop rest on typical-only memory views. 804 compare points of the rtl
check rest on random cycles. The gating check's workload does not meet an
update followed by a finisher read or a clear of the same word, a reread
after a reset, or scan shift (specification, section 15.4).
