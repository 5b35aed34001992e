.. ===========================================================================
.. integration.rst   Notes for chip integration of gummite_dde
.. ===========================================================================

===============================
Gummite-DDE integration notes
===============================

1. Block
========

`gummite_dde` is a flat hard block with one clock, `clk_core`, at 1.0 GHz,
and at 1.2 GHz in its speed grade and the code-clip revision.
Its outline, pins, supplies and timing budgets are fixed at RTL freeze and
given below. The functional behaviour at the ports is specified in the
interface document (*Gummite-DDE interface*).

Six revisions are handed off, and they are given in the following table.
Engineering samples use the base revision. Production uses the ECO revision
up to release 1.0.1, the edge-fix revision in release 1.1 and the low-power
revision from release 1.2, and the chip's faster bin the 1.2 GHz grade from
release 1.3. The code-clip revision, signed off in run 20, is to serve both
bins from release 1.4, which has not been run yet. All six have the same
outline, pins, pin order, LEF pins, macros, supplies and port budgets. The base, ECO and edge-fix
revisions also share the clock tree and flip-flops. The edge-fix revision
differs from the ECO revision only in the grid finisher's logic and its
wiring, and in one output rule of the interface document (*Gummite-DDE
interface*, section 8). The low-power revision has the edge-fix revision's
function and is laid out afresh, with its own clock tree, logic and
placement. The grade has the low-power revision's RTL and is laid out
afresh for a period of 833 ps. The code-clip revision has the grade's RTL
with the reserved code rule and the port reset gates, and is laid out
afresh with the grade's flow and settings.

==========  ============  ==================================  =================
Revision    Use           Built by                            Sign-off
==========  ============  ==================================  =================
base        engineering   `make layout`, database             runs 5, 8, 9, 13,
            samples       `build/flow/final`                  15 and 17 of the
                                                              run table
ECO         production,   `make eco` on the base database,    runs 7, 8, 9, 13,
            release 1.0   database `build/eco/final`          15 and 17 of the
            and 1.0.1                                         run table
edge-fix    production,   `make edgefix` on the ECO           runs 11, 13, 15
            release 1.1   database, database                  and 17 of the run
                          `build/edgefix/final`               table
low-power   production    `make lp` from its patched RTL,     runs 14, 15 and 17
            from          database `build/lp/final`           of the run table
            release 1.2
1.2 GHz     faster bin    `make fast` from the low-power      runs 16 and 17 of
grade       from          RTL, database `build/fast/final`    the run table
            release 1.3
code-clip   both bins     `make codeclip` from its patched    run 20 of the run
            from          RTL, database                       table
            release 1.4   `build/codeclip/final`
==========  ============  ==================================  =================

Releases are named by their commit in the README's release table. Run 8
is release 1.0 (commit 40aaf2f), in which `make signoff` rebuilt both
revisions in a clean clone and signed them off with the release bars.
Release 1.0.1 changes the sign-off configurations only (their time-outs),
so its databases and views are those of release 1.0. Run 13 is release 1.1
(commit 210dc55), in which `make signoff` rebuilt all three revisions in a
clean clone and signed them off with the release bars; its base and ECO
databases are those of release 1.0. Run 15 is release 1.2 (commit 83875f8),
in which `make signoff` rebuilt all four revisions in a clean clone and
signed them off with the release bars; its base, ECO and edge-fix databases
are those of release 1.1 and its low-power database that of run 14. Run 17
is release 1.3 (commit 78c7c8f), in which `make signoff` rebuilt all five
revisions in a clean clone and signed them off with the release bars; its
first four databases are those of release 1.2 and the grade's that of run
16. Its hand-off views, rebuilt from those databases, equal the ones
described here byte for byte, but for the dates in the SPEF and GDS
headers.

The low-power revision changes three things for the integrator. Its
workload power at TT is 34.93 mW instead of 87.73 mW: 17.60 mW of the
memories' per-macro figures, 2.25 mW of the memories' own views, and
15.08 mW of standard cells, 2.75 mW of them in the clock tree (run 14). Its
clock insertion delay is about 36 ps longer at SS (section 3), because its
tree is built from LVT cells alone. Its static drop is 0.67% on VDD and
0.66% on VSS instead of 1.92% and 1.54%, so it leaves the top more of the
drop budget (section 5).

The grade changes four things for the integrator against the low-power
revision. Its clock `clk_core` runs at 833 ps, with the same port budgets
in picoseconds and a reset bound of 833 ps to the synchronizer, and the
workload gives 406.40 frames/s with the same 23 cycles of latency. Its
insertion delay is 3.5 ps shorter at SS and 1.2 ps shorter at FF
(section 3). Its workload power at TT is 42.05 mW: 23.51 mW of the
memories, with the per-macro figures scaled to the clock (2.4 and 1.44 mW),
and 3.35 mW of clock tree among the standard cells (run 16). Its static
drop is 0.94% on VDD and 1.03% on VSS (section 5). Its layout also holds
42 groups of spare cells, tied low, for a later change in metal alone
(*Gummite-DDE specification*, section 16.5).

The code-clip revision changes four things for the integrator against the
grade. Its output pixels lie in 0x0001 to 0xFFFE: a pixel of 0x0000 or
0xFFFF leaves as 0x0001 or 0xFFFE (*Gummite-DDE interface*, section 3.3),
so the video mux may take those two codes for its timing reference codes.
`s_axis_tready`, `m_axis_tvalid` and `frame_error` are low in every cycle
of the synchronized reset, its first included, so that no transfer takes
place from the third edge with `rst_n` low until the clear after the reset
(*Gummite-DDE interface*, sections 6 and 8). Each of the three is its
register ANDed with the complement of the synchronized reset, so its output
path also starts at the reset register, and in the first cycle of the
reset it can pulse before it settles low. It is low at every rising edge,
so a receiver on `clk_core` sees no such pulse, while a receiver that takes
`frame_error` on another clock must sample it through a synchronizer, as
any `clk_core` signal. It serves both bins: signed off at 833 ps, it meets
the 1.0 GHz parts' targets too, with the same 23 cycles of latency. Its
workload power at TT is 42.01 mW at 1.2 GHz (run 20, memories at 2.4 and
1.44 mW) and 35.3 mW at 1.0 GHz, scaled from that figure: the same cycles
at the longer period scale the 40.37 mW of dynamic power by 0.833 and
leave the 1.64 mW of leakage, which gives the memories' per-macro figures
of the 1.0 GHz parts (2.0 and 1.2 mW); no run was made at 1.0 GHz. It is
laid out afresh, so every mask layer differs from the grade's, and its
clock tree is its own: its insertion delay is 17.1 ps longer at SS and
8.7 ps longer at FF than the grade's (section 3), and its static drop is
0.79% on VDD and on VSS.

The ECO revision holds data transitions to 90 ps instead of 120 ps and is
signed off with a hold uncertainty of 10 ps instead of 5 ps. To reach these
it adds 20 buffers that cut slow data nets and one hold buffer, and resizes
four cells, three of them scan enable buffers. No cell of the base moved.
The ECO's own constraints are the base's with the patch
`eco/constraints.patch` applied, and its hand-off SDC files carry them. The
specification, section 13, gives the targets of both revisions.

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
Port group                      Budget              Reason
==============================  ==================  ========================
`s_axis_*`, `m_axis_tready`     input delay 400 ps  correction block abuts
`m_axis_*`, `s_axis_tready`,    output delay 450    video mux one block
`frame_error`                   ps                  away
`rst_n`                         1.0 ns (grade       asynchronous, two-stage
                                833 ps) to the      synchronizer inside
                                synchronizer
scan ports, mode `shift`        4.0 ns at 100 MHz   tester interface
==============================  ==================  ========================

Every input sees a BUFx4 driver and every output a 10 fF load. The latency
through the block is 23 cycles from input handshake to output handshake
when the output is not held off and no finisher access falls between them
(*Gummite-DDE interface*, section 3.3), and the overlay path of the top must
be matched to it.

The block's clock insertion delay, from the `clk_core` port to its register
clock pins, is given in the following table with the range of its memory
clock pins beside it, in ps. The base revision was measured in run 5, the
ECO revision in run 6, the edge-fix revision on the layout of run 11 and
the low-power revision on that of run 14 (record
`runs/14_lp_clock_structure.txt`), the grade on that of run 16 (record
`runs/16_fast_clock_structure.txt`) and the code-clip revision on that of
run 20 (record `runs/20_codeclip_clock_structure.txt`)
(`make clock_report`, script `scripts/clock_report.tcl`, records
`runs/05_clock_structure.txt`, `runs/06_eco_clock_structure.txt` and
`runs/11_edgefix_clock_structure.txt`), each arrival taken midway between
the early and late arrival of the 5% derates. The ECO and edge-fix
revisions keep the clock tree of the base. The ECO revision's figures differ
from the base's by at most 0.1 ps. The edge-fix revision's register mean is
0.6 ps later at SS with the same clock cells and connections (frozen
check); the extraction of its rerouted neighbourhood was not traced for the
cause.

=========  ======  =============  ===============  ===============
Revision   Corner  Register mean  Register range   Memory range
=========  ======  =============  ===============  ===============
base       SS      200.6          190.5 to 226.2   143.3 to 218.0
base       TT      153.1          144.9 to 176.1   110.0 to 170.0
base       FF      128.0          119.0 to 150.8   91.6 to 144.9
ECO        SS      200.6          190.5 to 226.3   143.3 to 218.0
ECO        TT      153.1          144.9 to 176.1   110.0 to 169.9
ECO        FF      128.0          119.0 to 150.8   91.6 to 144.9
edge-fix   SS      201.2          190.5 to 226.2   143.3 to 220.7
edge-fix   TT      153.5          144.9 to 176.1   109.9 to 169.9
edge-fix   FF      128.3          119.0 to 150.8   91.6 to 144.9
low-power  SS      236.5          224.5 to 264.6   169.0 to 278.5
low-power  TT      177.1          167.9 to 201.3   128.0 to 208.4
low-power  FF      144.4          136.3 to 167.5   105.1 to 169.4
grade      SS      233.0          221.7 to 256.5   166.0 to 265.9
grade      TT      175.2          165.2 to 195.5   124.6 to 202.1
grade      FF      143.2          133.4 to 162.5   101.8 to 166.9
code-clip  SS      250.1          240.3 to 263.2   192.6 to 280.6
code-clip  TT      186.9          176.9 to 195.7   144.5 to 209.4
code-clip  FF      151.9          141.6 to 159.5   117.6 to 170.1
=========  ======  =============  ===============  ===============

4. Test
=======

Sixteen scan chains of equal length run from `scan_in[i]` to `scan_out[i]`.
In mode `shift`, `scan_en` is 1 and `scan_clk` runs at 100 MHz on
`clk_core`. Each chain inverts where its flop count makes it, because the
ASAP7 scan flip-flop has only an inverted output. `rst_n` must be held high
through scan shift.

`scan_en` is a static test signal. Both modes hold it constant by case
analysis, so no path from it is timed at sign-off. The tester must keep it
steady from one `scan_clk` cycle (10 ns) before each capture edge until one
cycle after it, and likewise around the last shift edge before it changes
and the first shift edge after. At the slow corner the block itself needs it
steady only from 347 ps before to 103 ps after a `clk_core` edge at the
port (*Gummite-DDE specification*, section 9.6).

5. Supplies
===========

VDD and VSS are fed from bumps over the macro band on the M9 mesh. M8 and
M9 carry only power, and no signal of the block uses them. The block's own
static drop is held to 2% of the supply on each rail, so the top's share of
the drop budget must be taken from what remains. Sign-off reads 1.92% on VDD
and 1.54% on VSS in the base, ECO and edge-fix revisions, and 0.67% and
0.66% in the low-power revision, 0.94% and 1.03% in the grade, and 0.79%
on both in the code-clip revision (runs 5, 11, 14, 16 and 19), all
estimates on typical-only memory views.

6. Hand-off views
=================

All six revisions are handed off. `make handoff_base` builds the base
revision's views from its routed database `build/flow/final` and the
constraints in `constraints/`. `make handoff_eco` builds the ECO revision's
from `build/eco/final` and the patched constraints in `build/eco/constraints`,
`make handoff_edgefix` the edge-fix revision's from `build/edgefix/final`
with the same constraints as the ECO revision, and `make handoff_lp` the
low-power revision's from `build/lp/final` with those constraints too and
the LVT sequential views of its clock gates. `make handoff_fast` builds the
grade's from `build/fast/final` with its own constraints in
`build/fast/constraints` and the same views, and `make handoff_codeclip`
the code-clip revision's from `build/codeclip/final` with the grade's
constraints. `make handoff` builds all six, stops before writing anything
when a database is missing, and
compares every LEF's PIN blocks with the base revision's (`make
handoff_pins`). Each file name carries its revision, and the views of the
base revision are given in the following table, where CORNER is SS, TT or
FF and MODE is `func` or `shift`. The ECO revision's files have `eco` in
place of `base`, the edge-fix revision's `edgefix`, the low-power
revision's `lp`, the grade's `fast` and the code-clip revision's
`codeclip`. The LEF files have the same PIN blocks, byte for byte (runs 14
and 16; the code-clip revision's 174 PIN blocks were compared with the
grade's on the layout of run 20).

====================================  ==========================================
File                                  Contents
====================================  ==========================================
`gummite_dde_base.gds`                the final layout, macros as black boxes
`gummite_dde_base.lef`                the abstract with pins and blockages
`gummite_dde_base_CORNER.lib`         timing view, each written in a session
                                      of its own corner
`gummite_dde_base.v`                  the routed Verilog netlist
`gummite_dde_base_CORNER.spef`        parasitics, as sign-off extracts them
`gummite_dde_base_MODE_CORNER.sdc`    the constraints of one mode at one
                                      corner, self-contained
====================================  ==========================================

The chip reads the hand-off SDC files, never the committed ones, which
source the sign-off installation's port budget procedure. A hand-off SDC
holds its mode's clocks, uncertainties, derates, case analysis, driver, load
and exceptions with their written reasons, and sources no file. The
committed constraints take the port budgets from the clock pin of the
register whose arrival is nearest the mean over the registers, and the
procedure picks that register anew at each corner. The hand-off SDC names
the pick of its corner as the `-reference_pin` of every port delay, so each
file serves its own corner only. A comment above the port delays gives the
pin and its clock arrival. The picks of the base revision are given in the
following table, with the arrivals after the `clk_core` port in ps, taken
midway between the early and late arrival before derating. Both modes pick
the same register. The figures come from `make handoff_base`
(`flow/handoff_sdc.tcl`) on the layout of run 5.

======  =======================================================  =======  =====
Corner  Reference pin                                            Arrival  Mean
======  =======================================================  =======  =====
SS      `u_pixel_path.u_accumulate_3.last_word[11]$_DFF_P_/CLK`  202.9    202.9
TT      `u_grid_finisher.prior_odd_amount[7][11]$_DFF_P_/CLK`    155.2    155.2
FF      `u_grid_finisher.write_pending$_DFFE_PP_/CLK`            129.9    129.9
======  =======================================================  =======  =====

A top that times the block against an ideal `clk_core` at the block's port
adds the arrival to each port delay, for example 400 + 202.9 ps for an input
at SS. Sign-off's own timer picked other registers of the same arrival, so
the port slacks read with the hand-off SDC differ from sign-off's by up to
0.5 ps.

The timing views are written from the hand-off `func` SDC of their corner
without the inputs' driving cell. Their setup and hold figures include the
5% derate of the constraints, but their clock-to-output arcs do not, so the
top must derate the block as a cell and leave its checks underated. The
three SPEF files are one extraction, because the kit has one set of
extraction rules. It is made by OpenROAD's extractor with the kit's via
resistances, as sign-off makes it, because the layout tool's own extraction
of the same layout gave more wire capacitance, and setup slack further from
sign-off's than the tolerance below.

The hand-off views were checked in sessions of OpenSTA that read only the
hand-off netlist, SPEF, the kit's and memories' Liberty and one
SDC each (`make handoff_timing_base`, scripts `scripts/handoff_timing.tcl`
and `scripts/compare_handoff_timing.py`). They were compared with the whole
sign-off run 5 of the same layout and constraints, and the result is kept in
`runs/05_handoff_sdc.txt`. In both modes and at
SS, TT and FF, the setup and hold WNS and the worst input and output port
slacks agreed within 0.5 ps, against a tolerance of 3 ps. The constraints
as the timer held them equalled sign-off's apart from the reference
register, every SDC object was matched and the timer gave no warning. The
comparison fails when the SDC's output delay is raised by 10 ps
(`make test_handoff_timing`).

The kit's sequential Liberty gives the clock gate's CLK to GCLK fall arc a
condition that holds while SE is 1. OpenSTA then disables the gate's
unconditional arc in mode `shift`, where `scan_en` is 1 by case analysis,
so no rising edge passes a clock gate and more than half of the endpoints
go untimed. The check reads a copy of that Liberty without the condition
(`scripts/handoff_liberty.py`), and a top that times mode `shift` in
OpenSTA must do the same.

The ECO revision's views were checked in the same way against its sign-off
run 6 (`make handoff_timing_eco`, record `runs/06_eco_handoff_sdc.txt`). In
both modes and at SS, TT and FF every figure agreed within 0.3 ps, and the
timer gave no warning. Run 6 failed only its record check, which compares
figures with `runs/signoff.csv` and had no row for the ECO revision yet.
The edge-fix revision's views were checked against its sign-off run 11
(`make handoff_timing_edgefix`, record `runs/11_edgefix_handoff_sdc.txt`),
and every figure agreed within 0.2 ps in both modes at SS, TT and FF. The
low-power revision's views were checked against its sign-off run 14 (`make
handoff_timing_lp`, record `runs/14_lp_handoff_sdc.txt`), and every figure
agreed within 0.2 ps in both modes at SS, TT and FF. A top that times the
low-power views in OpenSTA reads the LVT sequential Liberty beside the RVT
one, for its clock gates. The grade's views were checked against its
sign-off run 16 (`make handoff_timing_fast`, record
`runs/16_fast_handoff_sdc.txt`), and every figure agreed within 0.6 ps in
both modes at SS, TT and FF; they take the same Liberty as the low-power
views.
The code-clip revision's views were checked against its sign-off run 20
(`make handoff_timing_codeclip`, record `runs/20_codeclip_handoff_sdc.txt`),
and every figure agreed within 0.7 ps in both modes at SS, TT and FF; they
take the same Liberty and SDC as the grade's.
