.. ===========================================================================
.. 19_codeclip_reset.rst   Port reset of the code-clip revision, laid out
..                         afresh and signed off
.. ===========================================================================

======================================================
Run 19: code-clip revision with the port reset gates
======================================================

1. Run
======

Run 19 signs off the code-clip revision after its second RTL change: the
ports `s_axis_tready`, `m_axis_tvalid` and `frame_error` are held low in
every cycle of the synchronized reset (specification, section 17;
interface, sections 6 and 8). On a machine with an empty build folder,
`make fast THREADS=8` rebuilt the grade to run 16's digests
(`build/fast/final.odb` f9b1b36d03a44331, DEF aa7b8c37ff7e7b56) and the
metal-only code-clip layout to run 18's (odb 94a6261bba86af38, DEF
68c299ff469a21e0) before the trials of section 2. The revision was then
laid out afresh by `make codeclip THREADS=8` from committed files, in
under two minutes of stage time after synthesis (section 3). The same
command in a fresh clone of commit 69921f6, with an empty build folder,
rebuilt the synthesis and every view below byte for byte in 2.1 minutes.
Its views:

=============================  ================
File                           sha256, first 16
=============================  ================
`build/codeclip/final.odb`     17a2ec88a69dc44f
`build/codeclip/final.def`     582b3c5b1088a7e8
`build/codeclip/final.spef`    b088024cdcfa64c5
`build/codeclip/final.v`       129b742519f80818
`build/codeclip/final.gds`     78660a17ff92716a
synthesis netlist              fae93578318a1ef5
=============================  ================

`make signoff_codeclip SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` ran the
sign-off command, `signoff run signoff/gummite_dde_codeclip.toml -j 8
--record`, from 03:41 to 04:14 UTC on 2026-12-23 on the layout and
configuration of commit 197ce8b, and then the revision's own steps until
04:22. The command ended SIGNOFF PASS with 30 checks passed; antenna,
rebuilt and levels had nothing to judge, and record wrote the revision's
17 figures into `runs/signoff.csv` in place of run 18's. Every own step
passed, as the step log gives them:

::

    PASS code-clip sign-off (32 min, 03:41-04:14 UTC)
    PASS code-clip step times (0 min, 04:14-04:14 UTC)
    PASS code-clip own checks (0 min, 04:14-04:15 UTC)
    PASS code-clip scan frame (5 min, 04:15-04:20 UTC)
    PASS code-clip spare cells (0 min, 04:20-04:20 UTC)
    PASS code-clip gating check (1 min, 04:20-04:21 UTC)
    PASS code-clip compare points (0 min, 04:21-04:21 UTC)
    PASS codes case on the grade (0 min, 04:21-04:22 UTC)
    PASS reset entry on the grade (0 min, 04:22-04:22 UTC)

Verdict lines and notes are in `19_codeclip_signoff_excerpt.txt`, the long
steps' times in `19_codeclip_step_times.txt` (every simulation within 15%
of its time-out; its commit line reads f4a6ca5-dirty, the checkout when
the table was written, which changed the tools README and documents only),
the RTL sweep against the grade in `19_codeclip_points.txt`, the clock
structure in `19_codeclip_clock_structure.txt`, the worst paths in
`19_codeclip_worst_paths.txt` (with their transitions) and the hand-off
timing check in `19_codeclip_handoff_sdc.txt`: `make handoff_codeclip
handoff_timing_codeclip` timed the hand-off views within 0.7 ps of this
run in both modes at SS, TT and FF, and the hand-off LEF's 174 PIN blocks
equal the grade's (`make handoff_fast`, compared as `make handoff_pins`
compares them). The README's picture
(`runs/layout.png`, `make readme_picture`) is the routed layout of this
run.

2. Mends tried on the metal-only layout
=======================================

The port registers take the synchronized reset at the edge after it
rises, so in its first cycle each of the three ports still showed its
register. The defect report proposed clearing the three registers from the
OR of the synchronizer's first stage and its output. That mend was mapped
onto the code-clip layout of run 18 in metal alone: a NOR2 of the first
stage (the second stage's data net `_042340_`) and the reset tree, carried
by BUFx4 hops to the three registers' cones, seven spares in groups 03,
04, 05, 16 and 21. The reset pins of `ready` and `m_axis_tvalid` moved to
the new net; `error_pulse` shares its reset cell `_081048_` with
`frame_aborted`, so an AO22 gated its data input instead. The stage routed
17 nets with no violation, and its timing was met: setup +11.5 ps at SS,
`error_pulse` +16.6 ps (from +49.6), hold +10.7 ps at FF. The sign-off
crossings check failed it:

::

    FAIL  crossings    2 of 3 items passed, 66 s
            fail reset/rst_n: rst_n to u_reset_sync.stage: stage 1 of 2 (u_reset_sync.stage)
            must feed one flip-flop of its own clock and nothing else, and feeds u_reset_sync.rst,
            u_stream_input.error_pulse, u_stream_input.ready and 1 more

A first stage that feeds more than the second lets the pin's metastability
reach those flip-flops, here three whose outputs are ports. The command
refuses `stages = 1` for the reset scheme ("stages is 2 or more"). The
mend therefore changed to the gate of the reset patch, which takes the
second stage only.

The gate was then mapped in metal alone too: an AO22 in the group nearest
each port's output buffer, its inputs the buffer's old net and the nearest
net of the grade's reset tree. The stage's timing failed at the ports:

::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow       -222.1       -528.5       36.1          0.0

The worst path runs from `u_reset_sync.rst` through nine buffers and
inverters of the tree (arrival 699.0 ps) and the AO22 to `frame_error`,
required at 578.0 ps with the 450 ps output delay; `m_axis_tvalid` missed
by 96.7 ps, and a control path of the tree by 34.4 ps, because a QN output
took a long new branch. The tree was built for a reset that has a whole
cycle to its registers. Neither trial was committed; their edits and
reports were read from the build folder.

3. Layout
=========

`make codeclip` laid the revision out afresh with the grade's stages,
settings and constraints, and the ECO revision's repair and routing stages
after them, as for the grade. Stage timing from the layout tool's own
extraction, in ps:

================  =========  =========  ==============================
Stage             Setup, SS  Hold, FF   Note
================  =========  =========  ==============================
7_place           +10.9      +5.2       overflow 0 at 9_groute
10_route          +10.0      +5.3
11_hold_repair    +10.0      +12.1
12_eco_repair     +10.0      +12.1      4 added, 4 resized, 1 moved;
                                        slew misses 12 to 8 at SS
13_eco_route      +10.0      +12.1
14_clock_split    +5.6       +8.6       1 BUFx12f added
================  =========  =========  ==============================

A first sign-off of the logic, timing, layout and deck groups on
`13_eco_route` failed electrical on two pins: `macro_clock_buffer23539/A`
at 92.0 ps and `macro_clock_buffer23538/A` at 91.7 ps at SS, over the
90 ps limit that it judged them against (the SDCs hold clock pins to
80 ps; see the note in section 4). Both are clock buffers of north-west register files whose
tap, `clknet_4_0_0_clk_core`, a BUFx12f drives over 286.5 um of wire to 11
loads. The repair stages do not touch clock nets, so the stage
`14_clock_split` moved the four memory buffers of that net to a copy of
its driver at their centre, (22.8, 104.4) um, fed from the driver's own
input; their inputs then saw 32.5 to 33.6 ps, the other memory buffers 33.5
to 79.0 ps in the layout tool. Setup fell from +10.0 to +5.6 ps at SS in
the stage timing, on a path from `u_config_registers.low[0]` to the
coordinates unit, and hold from +12.1 to +8.6 ps at FF, into register
file 5's write address. A second partial run on the split layout passed
every check that it completed before it was stopped (power and ir were
not reached).

4. Figures
==========

The figures of run 19 are given beside run 18's metal-only layout and the
grade's run 16 in the following table.

==========================  ================  ================  ================
Figure                      Grade, run 16     Run 18            Run 19
==========================  ================  ================  ================
Setup, SS / TT / FF (ps)    +13.4 / +132.0 /  +13.4 / +132.1 /  +12.8 / +134.3 /
                            +192.2            +192.9            +195.2
Hold, FF / SS / TT (ps)     +10.2 / +36.2 /   +10.2 / +36.2 /   +7.9 / +39.2 /
                            +23.1             +23.1             +21.4
Shift setup, SS (ns)        +5.58             +5.58             +5.58
Worst slew pin, SS (ps)     79.6              79.6              88.3 (clock pin)
Clock pin slew, TT (ps)     41.6              41.6              39.8
Register skew, SS (ps)      34.8              34.8              26.1
Port skew (ps)              19.2              19.2              10.4
Static drop VDD / VSS       0.94% / 1.03%     0.94% / 1.03%     0.79% / 0.79%
Workload power, TT (mW)     42.05             42.07             42.01
SLVT share                  14.4%             14.4%             11.9%
Hold buffer area            1.88%             1.88%             2.29%
Cells at synthesis          48,183            48,480            48,088
Placed cells                73,034            73,046            72,675
Frame rate (frames/s)       406.40            406.40            406.40
Latency, hold-off (cycles)  23, 3,864         23, 3,864         23, 3,864
==========================  ================  ================  ================

The 88.3 ps is the clock pin `clock_split_0/A`, whose limit is the SDCs'
80 ps for clock paths, not the 90 ps data limit: this layout has it and
`macro_clock_buffer23534/A` (82.1 ps) over 80 ps at SS and the first at
80.4 ps at TT, which the sign-off command's electrical check does not
judge (run 20, section 3). Its worst data pin is `rebuffer6388/A` at
80.4 ps. Run 20 replaces this layout.

5. Verification
===============

The bench passed its twelve runs on the RTL and, from four start states
each, on the synthesis and final netlists (24 of 24), the `reset` run with
`+reset_entry` among them. Coverage was 99.0% of lines and 97.2% of
branches, mutants 27 of 30 and 19 of 20, and the four planted faults of
the code rule were caught by the workload run. `equiv` and `rtl` passed
(813 of 32,140 rtl points on random cycles), and crossings passed with the
reset pin reaching the synchronizer alone. `make codeclip_points` found
exactly the four bit 0 registers and the three gated ports differing from
the grade's RTL, none undecided. The gating check passed its twelve runs,
and on the final netlist the scan flush (16 of 16 chains), the four-state
reset run, the targets and the scan frame run with seed 1 (1,474,560 beats)
passed; after the run, `make scan_frame` with seeds 2, 3 and 4 on the same
netlist passed too, with every chain bit and all 1,474,560 beats as
expected. `make check_spares` found the 546 spares of 42 groups in place,
tied and dont_touch, every cell within 25.27 um of a group.
`make test_codes_grade` and `make test_reset_entry_grade` saw the grade's
RTL and final netlist fail: the second with seven errors, for example
`reset 2 (packet streaming, rst_n falls two cycles after a transfer):
s_axis_tready is high at the 3rd edge with rst_n low`.

Not run: a `--release` run of this configuration, the reset entry
sequence on the base, ECO, edge-fix and low-power
revisions, and a workload run at 1.0 GHz; the 1.0 GHz power of 35.3 mW is
scaled from this run's figure.
