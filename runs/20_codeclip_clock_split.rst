.. ===========================================================================
.. 20_codeclip_clock_split.rst   Clock-path transitions of the code-clip
..                               revision, laid out again and signed off
.. ===========================================================================

=========================================================
Run 20: code-clip revision within the clock-path limit
=========================================================

1. Run
======

Both SDCs of the code-clip revision hold every pin of a clock path to
80 ps with `set_max_transition -clock_path`, and data pins to 90 ps. On
run 19's layout two clock pins were over 80 ps, which the sign-off
command passed because its electrical check judges clock pins against the
90 ps design-wide limit alone (section 3). Run 20 lays the revision out
again with the clock split stage changed (commit d4508af) and signs it
off.

On a machine with an empty build folder, `make codeclip THREADS=8` first
rebuilt run 19's layout to its digests (`build/codeclip/final.odb`
17a2ec88a69dc44f, DEF 582b3c5b1088a7e8), and `make fast THREADS=8` the
grade to run 16's (odb f9b1b36d03a44331). With the changed stage, only
`14_clock_split` ran again (13 s); its views:

=============================  ================
File                           sha256, first 16
=============================  ================
`build/codeclip/final.odb`     c8d5fa12225360d7
`build/codeclip/final.def`     641ac57c660f28d9
`build/codeclip/final.spef`    58363b5144680bf1
`build/codeclip/final.v`       129b742519f80818
`build/codeclip/final.gds`     175ebac3eea40dbd
synthesis netlist              fae93578318a1ef5
=============================  ================

The netlist is byte for byte run 19's: the stage adds the same copy,
`clock_split_0`, with the same connections, and only its place and the
routing of its three nets differ. After the run, `make codeclip` in a fresh clone of
commit c263126 with an empty build folder rebuilt the odb, DEF, SPEF and
netlist above byte for byte in 132 s; its GDS differed from this one only
in the time stamps of its library and structure records (264 of
10,078,375 records).

`make signoff_codeclip SIGNOFF_FLAGS=--record` ran the sign-off command,
`signoff run signoff/gummite_dde_codeclip.toml -j 8 --record`, from 04:17
to 04:49 UTC on 2026-12-24 on the layout and configuration of commit
d4508af (the working tree then held that commit's two flow files, not yet
committed, and commit 7fb82b7's check), and then the revision's own steps
until 05:01. The command ended SIGNOFF PASS with 30 checks passed;
antenna, rebuilt and levels had nothing to judge, and record wrote the
revision's 17 figures into `runs/signoff.csv` in place of run 19's. Every
own step passed, as the step log gives them:

::

    PASS code-clip sign-off (31 min, 04:17-04:49 UTC)
    PASS code-clip step times (0 min, 04:49-04:49 UTC)
    PASS code-clip own checks (0 min, 04:49-04:49 UTC)
    PASS code-clip scan frame (3 min, 04:49-04:52 UTC)
    PASS code-clip spare cells (0 min, 04:52-04:52 UTC)
    PASS code-clip gating check (1 min, 04:52-04:54 UTC)
    PASS code-clip compare points (0 min, 04:54-04:54 UTC)
    PASS code-clip clock-path transitions (5 min, 04:54-04:59 UTC)
    PASS code-clip clock-path transitions' bad inputs (1 min, 04:59-05:01 UTC)
    PASS code-clip compare points' bad inputs (0 min, 05:01-05:01 UTC)
    PASS codes case on the grade (0 min, 05:01-05:01 UTC)
    PASS reset entry on the grade (0 min, 05:01-05:01 UTC)

Verdict lines and notes are in `20_codeclip_signoff_excerpt.txt`, the long
steps' times in `20_codeclip_step_times.txt` (every simulation within 13%
of its time-out; its commit line reads 7fb82b7-dirty, the checkout when it
was written), the clock-path transitions of every revision in
`20_clock_slew.txt`, the clock structure in
`20_codeclip_clock_structure.txt`, the worst paths in
`20_codeclip_worst_paths.txt` (with their transitions) and the hand-off
timing check in `20_codeclip_handoff_sdc.txt`. The README's picture
(`runs/layout.png`, `make readme_picture`) is the routed layout of this
run.

2. Stage
========

After the repair stages (`13_eco_route`), the tree net
`clknet_4_0_0_clk_core`, which the BUFx12f `clkbuf_4_0_0_clk_core` drives
over 286.5 um of wire to 11 loads, four of them memory clock buffers of
north-west register files, had pins up to 90.3 ps at SS in the layout
tool's extraction, and the seven tree buffer inputs on it 74.9 to 83.7 ps.
Run 19's stage moved the four memory buffers to a copy of that driver
placed at their centre, fed from the driver's input net
`clknet_leaf_0_clk_core`, a level-3 net. That net grew from 202.5 to
246.4 um, and the copy's input and the memory buffer
`macro_clock_buffer23534` on the same net became the two pins over the
limit.

The stage now takes each tree net that feeds memory clock buffers and has
any pin over 72 ps at SS in the layout tool's extraction, and places the
copy beside the net's driver, so that the level-3 net gains a stub only
and the reach to the memories is the copy's own net (146.5 um, 5 pins).
After the route it fails if any clock pin is still over 72 ps at SS. The
bound lies 8 ps under the limit because sign-off's extraction read run
19's two pins 4.0% and 5.2% slower than the layout tool's; on run 20's
layout it read the worst pin 0.7% faster. Pins at SS, in ps:

===============================  ===========================  ===========  ===========
Pin                              Net (run 20)                 Run 19       Run 20
===============================  ===========================  ===========  ===========
`clock_split_0/A`                `clknet_leaf_0_clk_core`     88.30        63.53
`macro_clock_buffer23534/A`      `clknet_leaf_0_clk_core`     82.14        66.58
`macro_clock_buffer23533/A`      `clknet_leaf_0_clk_core`     75.04        64.62
`clkbuf_4_0_0_clk_core/A`        `clknet_leaf_0_clk_core`     73.68        63.45
`macro_clock_buffer23532/A`      `clknet_leaf_0_clk_core`     73.29        63.62
===============================  ===========================  ===========  ===========

(hand-off extraction and the independent timer, `make clock_slew`; run
19's column on its layout rebuilt from commit 7cd14b1). The stage timing
in the layout tool went from +10.0 ps setup at SS and +12.1 ps hold at FF
after `13_eco_route` to +3.7 ps and +9.8 ps (run 19's stage: +5.6 and
+8.6). The worst setup path, from `u_config_registers.low[0]` to the
coordinates unit, is captured below `clkbuf_4_0_0_clk_core`, whose lighter
net now clocks its registers 5.6 ps earlier; sign-off reads it at
+10.1 ps.

3. Clock-path transitions
=========================

Sign-off's electrical check reads both limits from the SDC, but its
`max_slew.rpt` on run 19's layout gave the clock pin `clock_split_0/A`
the limit 0.090 ns, not 0.080 ns, and passed it at 0.0883 ns. `make
clock_slew` stands in for that part of the check: it extracts the routed
DEF as for the hand-off, times each mode and corner in the independent
timer, takes each clock's limit from the timer's own `write_sdc`, and
fails on any clock pin over it. On run 19's layout it failed with exactly
the pins and figures that the sign-off command's own report gives:

::

    FAIL: func SS: clock_split_0/A at 88.30 ps, over 80 ps
    FAIL: func SS: macro_clock_buffer23534/A at 82.14 ps, over 80 ps
    FAIL: func TT: clock_split_0/A at 80.36 ps, over 80 ps
    FAIL: shift SS: clock_split_0/A at 88.30 ps, over 80 ps
    FAIL: shift SS: macro_clock_buffer23534/A at 82.14 ps, over 80 ps
    FAIL: shift TT: clock_split_0/A at 80.36 ps, over 80 ps

`make test_clock_slew` fails it on the func SDC with the clock-path limit
lowered to 60 ps, naming pins over 60 ps, and on the SDC without its
clock-path line ("the SDC sets no clock-path transition limit"). For run
20 the check ran on every revision's layout, each rebuilt here to the
digest of its sign-off run (base, ECO, edge-fix and low-power to release
1.3's, `build/flow/final.odb` 5d8c3c710aca59ec, `build/eco` 9605123abf40a828,
`build/edgefix` aaa040996eaadf62, `build/lp` 2395ea91b39db4bd). None has a
clock pin over 80 ps in either mode at any corner; worst at SS:

===========  ===========  ===========  ===================================
Revision     Clock pins   Worst, SS    Pin
===========  ===========  ===========  ===================================
base         10,716       71.79        `macro_clock_buffer19057/A`
ECO          10,716       71.76        `macro_clock_buffer19057/A`
edge-fix     10,716       71.72        `macro_clock_buffer19057/A`
low-power    10,882       63.71        `macro_clock_buffer24295/A`
grade        10,910       76.86        `macro_clock_buffer24360/A`
code-clip    10,966       66.58        `macro_clock_buffer23534/A`
===========  ===========  ===========  ===================================

4. Figures
==========

The figures of run 20 are given beside run 19 and the grade's run 16 in
the following table.

==========================  ================  ================  ================
Figure                      Grade, run 16     Run 19            Run 20
==========================  ================  ================  ================
Setup, SS / TT / FF (ps)    +13.4 / +132.0 /  +12.8 / +134.3 /  +10.1 / +133.5 /
                            +192.2            +195.2            +193.3
Hold, FF / SS / TT (ps)     +10.2 / +36.2 /   +7.9 / +39.2 /    +8.7 / +37.5 /
                            +23.1             +21.4             +20.9
Shift setup, SS (ns)        +5.58             +5.58             +5.58
Worst data transition (ps)  79.6              80.4              80.4
Worst clock pin, SS (ps)    76.9              88.3              66.6
Clock pin slew, TT (ps)     41.6              39.8              39.8
Register skew, SS (ps)      34.8              26.1              21.6
Port skew (ps)              19.2              10.4              7.7
Static drop VDD / VSS       0.94% / 1.03%     0.79% / 0.79%     0.79% / 0.79%
Workload power, TT (mW)     42.05             42.01             42.01
SLVT share                  14.4%             11.9%             11.9%
Hold buffer area            1.88%             2.29%             2.29%
Placed cells                73,034            72,675            72,675
Frame rate (frames/s)       406.40            406.40            406.40
==========================  ================  ================  ================

Run 19's worst data transition, 80.39 ps at SS at `rebuffer6388/A` as in
run 20, was read here from its rebuilt layout with the hand-off extraction
and the independent timer, over every pin that no clock reaches; its
record gave 88.3 ps, which is the clock pin `clock_split_0/A`. The worst clock pins of runs 16 and 19
are from `make clock_slew` on their rebuilt layouts.

5. Verification
===============

The bench passed its twelve runs on the RTL and, from four start states
each, on the synthesis and final netlists (24 of 24), the `reset` run with
`+reset_entry` among them. Coverage was 99.0% of lines and 97.2% of
branches, mutants 27 of 30 and 19 of 20, and the four planted faults of
the code rule were caught. `equiv` and `rtl` passed (813 rtl points on
random cycles), crossings and frozen passed. On the final netlist the scan
flush (16 of 16 chains), the four-state reset run, the targets and the
scan frame run with seed 1 passed; `make check_spares` found the 546
spares of 42 groups in place, tied and dont_touch, every cell within
25.27 um of a group; the gating check passed its twelve runs and `make
codeclip_points` found exactly the four bit 0 registers and the three
gated ports differing from the grade's RTL.

Not run: a `--release` run of this configuration, the scan frame with
seeds 2 to 4 on this run (they passed after run 19 on the same netlist),
and a workload run at 1.0 GHz.
