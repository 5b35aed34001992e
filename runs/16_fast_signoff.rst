.. ===========================================================================
.. 16_fast_signoff.rst   1.2 GHz grade measured, laid out and signed off
.. ===========================================================================

===================================================
Run 16: 1.2 GHz grade measured, laid out and signed
===================================================

1. Run
======

Run 16 is the measurement, the layouts and the first whole sign-off of the
1.2 GHz grade (specification, section 16). `make fast` synthesized the
low-power RTL for 833 ps and laid it out through the base stages in
`build/fast/flow` and the ECO repair and routing stages in `build/fast`,
about 5 minutes on 8 threads. The sign-off run `signoff run
signoff/gummite_dde_fast.toml -j 8 --record` ran from 22:48 to 23:44 on the
layout and configuration of commit df17e8f, which the later commits up to
412a0a4 leave unchanged (`build/fast/final.def`, sha256 aa7b8c37ff7e7b56,
odb f9b1b36d03a44331). It ended SIGNOFF PASS with 30 checks passed;
antenna, rebuilt and levels had nothing to judge, and record wrote the
grade's 17 figures into `runs/signoff.csv`. A first whole run was started
without `--record` at 22:34 and stopped after 14 minutes, because its record
check could only have failed for want of figures. Verdict lines and notes
are in `16_fast_signoff_excerpt.txt`, the long steps' times in
`16_fast_step_times.txt` (the activity run took 25.4 of its 120 minutes,
the gate-level workload runs up to 11.0 of 60).

A second whole run on the same layout, at seven threads as the release
runs a pair (`signoff run signoff/gummite_dde_fast.toml -j 7 --out
build/signoff_fast_j7`, 00:23 to 01:23), ended SIGNOFF PASS with 31 passed,
its record check finding all 19 figures equal to the recorded ones. The
machine's used memory was sampled every 2 s through it. It peaked at
21.0 GB of 47 GB five minutes in, during the parallel timing sessions,
stayed between 8 and 19 GB until 17 minutes in and under 10 GB for the
rest of the hour. `make signoff` therefore starts the short run of each release pair
18 minutes after the long one, when the long one holds under 10 GB.

2. Measurement and layouts
==========================

The measurement came first: the low-power RTL synthesized for 833 ps and
placed on the released floorplan, timed by families at SS
(`16_fast_measure.txt`, specification, section 16.2). Five families failed,
the chain ends to `scan_out` by 103.8 ps and four logic families by 7 to
16 ps. The fix chosen was the flow's own repair after the clock tree, with
no RTL change, and the chain order that ends each chain at the west edge
was held in reserve. The layouts that followed are given in the following
table, with the flow's own figures at SS (setup) and FF (hold), in ps.

=========================  =======  ===========  ========  ========  ========  ===========
Layout                     Place    Tree,        Tree,     Routed    Hold      Cells, area
                           WNS      before       after     setup     at FF
                                    repair       repair
=========================  =======  ===========  ========  ========  ========  ===========
without spare cells        -103.8   -151.6       +5.3      +11.4     +10.9     72,271,
                                                                               9,332.8 um2
with spare cells (final)   -103.8   n/a          +3.5      +11.5     +10.7     73,034,
                                                                               9,423.6 um2
=========================  =======  ===========  ========  ========  ========  ===========

Both layouts routed with no overflow and no router violation. The run of
sign-off's slack, electrical, sdc and frozen checks on the layout without
spare cells (`--only lock,design,sdc,slack,electrical,frozen`) passed with
+14.6 ps of setup at SS and +10.5 ps of hold at FF. The spare cells
(42 groups, 546 cells, 0.60% of the cell area) then went into the
placement stage. They moved placed cells by at most 1.1 um, and the final
layout kept its slack within 1 ps of the first. Two rebuilds of the final
layout from the same inputs gave the same odb digest.

3. Figures
==========

The grade's figures are given in the following table beside the
low-power revision's (run 14), from the sign-off command unless the row
names an own check.

============================  =====================  =====================
Figure                        Low-power, 1.0 GHz     Grade, 1.2 GHz
============================  =====================  =====================
Setup, `func` SS / TT / FF    +25.3 / +211.5 /       +13.4 / +132.0 /
                              +310.8 ps              +192.2 ps
Setup, `shift` SS             +5.46 ns               +5.58 ns
Hold, SS / TT / FF            +38.8 / +23.4 /        +36.2 / +23.1 /
                              +10.2 ps               +10.2 ps
Data transition, worst        78.2 ps                79.6 ps
Clock pin slew                41.9 ps                41.6 ps
Register skew at SS           40.1 ps                34.8 ps
Insertion delay, mean SS/FF   236.5 / 144.4 ps       233.0 / 143.2 ps
SLVT share (own check)        3.6%                   14.4%
Hold buffers (own check)      1.97%                  1.88%
Synthesis cells               46,913                 48,183
Placed cells, cell area       69,011, 9,176.1 um2    73,034, 9,423.6 um2
Wire                          336,656 um             332,838 um
Static drop VDD / VSS         0.67% / 0.66%          0.94% / 1.03%
Workload power at TT          34.93 mW               42.05 mW
Frame rate, latency           338.53 frames/s, 23    406.40 frames/s, 23
Mutants, all / control        27 of 30, 19 of 20     27 of 30, 19 of 20
============================  =====================  =====================

The memory clock leads lie between 32.9 ps late and 67.0 ps early at SS
(`16_fast_clock_structure.txt`), inside the windows that the loop's
endpoints allow (specification, section 16.4). No register skew is
scheduled. The register skew of 34.8 ps at SS is over the tree builder's
30 ps target, as in the low-power revision (40.1 ps), and 29.2 ps at FF.
The tree is the builder's own, with the 46 clock gates splitting it into
gated and free branches, and the registers at its two ends were not traced
for the cause. Setup and hold are met with it.

4. Records and checks
=====================

* `16_fast_paths.txt`: the path families on the routed layout at SS and
  FF, setup and hold, with every endpoint of the eight accumulate loops and
  the range product from each operand (`make path_families` on
  `build/fast/final`).
* `16_fast_worst_paths.txt` and its transitions file: the five worst setup
  and hold paths of each mode and corner, compared with sign-off
  (`make fast_worst_paths`). The flow's extraction reads 0.1 to 9.4 ps more
  pessimistic than sign-off at the same endpoints.
* `16_fast_clock_structure.txt`: insertion delay, skew, memory leads and
  the scan enable tree at SS, TT and FF (`make fast_clock_report`).
* `16_fast_handoff_sdc.txt`: the hand-off views timed alone against this
  sign-off run (`make handoff_fast handoff_timing_fast`).
* Own checks on the final netlist and DEF (`make own_checks`, `make
  scan_frame` at 833 ps, `make check_spares`): 16 of 16 chains flushed, no
  unknown control output after reset, targets passed, 21,248 random bits
  shifted and 1,474,560 workload beats checked after the reset, every
  standard cell within 25.24 um of a spare group.
* `make gating_check_fast` (11 of 11 runs) and `make fast_points` (every
  point equal to the low-power RTL's, none undecided).

5. Not checked
==============

Paths through the memories, the power and the drop rest on the memories'
typical-only views and are estimates. The DRC deck ran on 65 of the die's
325 windows, as the command samples a large die. 811 of 32,140 compare
points of the RTL proof rest on 20,000 random cycles. The release run of
all five revisions, with the released ones rebuilt to their digests, is
not part of this run; the released layouts were rebuilt in this session
with the new placement hook and gave the digests of runs 5, 6, 11 and 14.
