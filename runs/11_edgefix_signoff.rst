.. ===========================================================================
.. 11_edgefix_signoff.rst   Edge-fix revision signed off
.. ===========================================================================

=====================================
Run 11: edge-fix revision signed off
=====================================

1. Run
======

Run 11 is the first whole sign-off of the edge-fix revision, on commit
73753d7: `signoff run signoff/gummite_dde_edgefix.toml -j 8 --record`,
from 07:26 to 08:18, on the layout that `make edgefix` builds from the
routed ECO database of release 1.0.1 (`build/edgefix/final.def`, sha256
aa85e67a210fc57f). It ended SIGNOFF PASS with 29 checks
passed; antenna, rebuilt, levels and faults had nothing to judge, and
record wrote the revision's 17 figures into `runs/signoff.csv`. Verdict
lines and notes are in `11_edgefix_signoff_excerpt.txt`, the long steps'
times in `11_edgefix_step_times.txt` (the activity run took 25.0 of its
120 minutes).

2. The failing case
===================

The bench run `flatedge` judges every flat frame after the first of its
size against the curve of its value, worked from the specification, as
given in the following table.

==================  =========================================================
RTL                 Result
==================  =========================================================
release 1.0         BENCH FAIL: 13 of 13 judged frames off; worst 2,161
                    counts in frame 4 (8x2, low 60,000, span 5,000, value 0)
                    at column 7 line 1 (`make test_flatedge_release`)
edge-fix            passes, in the RTL bench and on the synthesis and final
                    netlists from three random starts and all ones (bench
                    14 of 14, gatesim 22 of 22)
==================  =========================================================

3. Figures
==========

The edge-fix revision's figures are given in the following table beside the
ECO revision's (run 7), from the sign-off command unless the row says
otherwise.

======================================  ====================  ====================
Figure                                  ECO revision (run 7)  Edge-fix (run 11)
======================================  ====================  ====================
Setup slack func, SS / TT / FF          +17.9 / +232.0 /      +23.3 / +231.2 /
                                        +323.5 ps             +322.7 ps
Setup slack shift, SS                   +5.52 ns              +5.52 ns
Hold slack, SS / TT / FF                +31.0 / +18.8 /       +27.7 / +16.7 /
                                        +8.1 ps               +7.6 ps
Worst data transition                   79.9 ps at SS         77.9 ps at SS
Clock pin transition                    42.1 ps at TT         42.1 ps at TT
Cells added, removed, resized           21, 0, 4              1,442, 1, 479
Cells moved (sign-off, own count)       0, 0                  82, 82 of 61,572
Nets rerouted                           45                    3,447
Cell area                               8,539.2 um2           8,678.8 um2
Hold buffers, share of cell area        1.64% (own check)     1.61% (own check)
SLVT share                              7.0% (own check)      7.4% (own check)
Power, workload at TT                   87.70 mW              87.73 mW
Drop, VDD and VSS                       1.92%, 1.54%          1.92%, 1.54%
Frame rate, latency                     338.53 frames/s, 23   338.53 frames/s, 23
Lines, branches covered                 99.0%, 97.1%          99.0%, 97.2%
Mutants caught, all and control         29 of 30, 18 of 20    28 of 30, 18 of 20
======================================  ====================  ====================

Setup at SS is 5.4 ps better than the ECO revision's. Both repairs aim
20 ps over zero, so they also worked on paths elsewhere with less slack
than that, such as those of the range coordinate multiply that set the ECO
revision's +17.9 ps; this record does not list which cells they sized. The rerouted nets are those of
the 802 cone cells and of the cells both repairs added or sized, with the
nets that those touch.

The own checks passed on this layout: 16 of 16 scan chains flushed, the
four-state reset run left no control output unknown, and the target check
with the allowed-change list found 802 cone cells added and one removed as
listed, every flip-flop, clock tree cell, macro and pin as in the ECO
revision, 82 cells moved (0.13%) and 1.61% hold buffer area. The
equivalence sweep of the ECO revision's netlist against this one found 128
differing compare points, all blur word data inputs of the cone, and none
undecided (`11_edgefix_points.txt`, cone in `11_edgefix_cone.txt`).

4. Weak spots
=============

- A new mutant survived, in the edge fill: bit 8 of the range neighbour
  above, in the range step at range 2 (`grid_finisher.sv` line 757 of the
  patched copy). No case emptied a whole last row at one range index with
  the row below it empty too. The `flatedge` case now holds such frames at
  every range index (commit 853dbd2), and run 12 ran the bench, coverage,
  mutants and gate-level checks again on it (`signoff run ... --only
  lock,design,bench,coverage,mutants,gatesim`, excerpt in
  `12_edgefix_tests_excerpt.txt`): bench 14 of 14, gate level 22 of 22,
  lines 99.0% and branches 97.2%, and mutants 29 of 30 and 18 of 20, the
  new mutant caught. The three survivors left are release 1.0's, which no
  port can show (test plan, section 5). The other checks were not run
  again, because the RTL, netlists and layout did not change.
- The RTL check proves 9,263 of 10,073 next states; 810 compare points of
  the blur word rest on 64 random runs of 20,000 cycles, as 814 did in
  release 1.0.
- The range step reads the window's left flags again at the last column,
  which the window holds because the row's divisions are done. The bench
  runs and the gate-level runs show it; no proof covers it.
- The layout picture was not renewed: at the README's scale the added cells
  do not show.

5. Rebuild
==========

`make edgefix` in a fresh clone of commit 7697cd5 with an empty build
folder rebuilt the edge-fix revision from the committed files: its
synthesis, the edit list, and `final.def`, `final.v` and `final.spef` were
byte for byte those of this run, as were the base and ECO DEF files. The
sign-off command was not run on that rebuild; that is the release run of
release 1.1, which has not been made.
