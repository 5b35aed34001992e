.. ===========================================================================
.. 06_eco_revision.rst   ECO revision on the routed base and its sign-off
.. ===========================================================================

===============================================
Run 6: ECO revision and its first sign-off run
===============================================

1. Misses before the ECO
========================

The ECO revision lowers the data transition limit to 90 ps and raises the
hold uncertainty to 10 ps. The base layout of run 5 was first timed by the
sign-off command with the ECO constraints and no other change (`--only
slack,electrical`, output in `build/signoff_eco_before`). It missed only
the transition limit, at SS, in both modes::

    fail slew/func/SS: 44 pins over; worst u_pixel_path.u_slice.value_s5[55]$_DFF_P_/SE
         0.09552 ns (at most 0.09)

The 44 pins lie on three nets, which the census of run 5
(`05_transition_census.rst`) names and classes. Two are scan enable
branches, each a BUFx6f driving 19 or 20 scan enable pins of the slice and
coordinate registers over 79 to 104 um (high fanout and long wire). The
third is the output of `last_word[11]` in the accumulate loop of splat bank
1, a scan flop with an x1 output (weak driver). The 22 data nets between
80 and 90 ps are of the same two kinds. TT and FF had no net over 90 ps,
and no clock net came within 10 ps of its 80 ps limit.

Hold met the 10 ps uncertainty everywhere. The worst hold slack was +8.1 ps
at FF, on a scan chain hop in the grid finisher, so the base has no hold
miss to repair.

2. Fixes
========

Both ECO stages ran with `make eco` (commit 1c2ff1b, stages `12_eco_repair`
and `13_eco_route`, 38 s in all). The repair stage's own figures, from the
flow's extraction with scan enable lifted from its case analysis, were::

    12_eco_repair before: slow setup 13.4 hold 31.5, fast setup 321.2 hold 9.6, slew violations 44
    12_eco_repair transition: slow setup 13.4 hold 31.5, fast setup 321.2 hold 4.2, slew violations 0
    12_eco_repair hold: slow setup 13.4 hold 31.5, fast setup 321.2 hold 9.5, slew violations 0
    12_eco_repair setup: slow setup 13.4 hold 31.5, fast setup 321.2 hold 9.5, slew violations 0
    12_eco_repair: 21 added, 4 resized, 0 moved (0.00% of 61551), 0 removed, 45 nets to route

Transition repair aimed at 81 ps (10% in hand) and found 21 nets over it.

- Three scan enable branches were split. Each BUFx6f leaf driver became a
  BUFx5 or BUFx4 in SLVT, and a BUFx3 next to the far group of loads took
  part of its pins.
- Sixteen scan flop outputs, which the ECO may not resize, got a BUFx2
  near the loads that lie away from the flop, mostly `last_word` bits of
  the accumulate loops.
- One full adder output got a BUFx2, and one INVx1 was swapped from RVT to
  LVT.

Buffering the flop output `_008376_` sped up its scan chain hop, and its
hold slack at FF fell to 4.2 ps in the flow, under the 5 ps margin. Hold
repair, told to pad only ends that miss the margin, added one BUFx2 on that
hop. A first trial without that restriction padded every end near the
margin and added 1,304 hold buffers for the same result, so it was not
kept. Setup repair found nothing to do.

The new and resized cells were placed with every other cell locked, so no
cell of the base moved. The 45 nets that touch them were stripped and
routed again, with no router violation and no antenna violation.

3. Sign-off
===========

The whole sign-off ran on the ECO layout (output in `build/signoff_run6`,
verdict lines in `06_eco_signoff_excerpt.txt`). It passed 29 checks and
failed only the record check, because `runs/signoff.csv` had no figures of
the ECO configuration yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gummite_dde_eco: run once with --record, and commit it
    SIGNOFF FAIL gummite_dde_eco (not signed off): 29 passed; failed: record; not applicable:
    antenna, rebuilt, levels, faults

The equivalence check proved the ECO netlist equal to the routed base
netlist (10,073 registers, 85 outputs, 1,724 macro inputs), and the frozen
check found no change to the ports, clock tree, pins, pin order, outline,
logic or placement (`cells_added` 21, `cells_resized` 4, `cells_moved` 0,
`nets_rerouted` 45). Run 7 repeats the whole run with `--record`.

The figures before and after the ECO are given in the following table,
from sign-off unless stated. Slack is in ps over both modes.

=====================================  =======================  =======================
Figure                                 Base, ECO constraints    ECO revision, run 6
=====================================  =======================  =======================
Setup slack, SS / TT / FF              +17.9 / +231.9 / +323.5  +17.9 / +232.0 / +323.5
Hold slack, SS / TT / FF               +31.0 / +18.8 / +8.1     +31.0 / +18.8 / +8.1
Worst data transition, SS              95.5 ps                  79.9 ps
Pins over 90 ps, SS / TT / FF          44 / 0 / 0               0 / 0 / 0
Worst pin transition, TT / FF          71.0 / 62.3 ps           63.4 / 62.3 ps
Clock pin slew, TT                     42.1 ps                  42.1 ps
Worst clock net transition, SS (flow)  69.5 ps                  69.5 ps
Cells added / resized / Vt-swapped     none                     21 / 3 / 1
Instances moved                        none                     0 of 61,551
Hold buffer area (target check)        1.64%                    1.64% (1,846 cells)
SLVT share (target check)              7.0%                     7.0%
Cell area                              8,537.7 um2              8,539.2 um2
Power, workload at TT                  87.70 mW                 87.70 mW
Drop, VDD / VSS                        1.92% / 1.54%            1.92% / 1.54%
=====================================  =======================  =======================

The worst pins at TT and FF are clock buffer inputs of the memory clocks,
so the data nets are further from the limit there. The flow's census on
the ECO layout (`06_eco_transitions.txt`) finds no data net over 90 ps and
three between 80 and 90 ps at SS, the worst at 80.7 ps.

4. Not covered
==============

The memory paths, power and drop rest on typical-only memory views. The
DRC deck ran on 65 of the die's 325 windows. The scan flush, the
four-state reset run and the target figures of the ECO layout are run by
`make signoff`, and their results are in the release record.
