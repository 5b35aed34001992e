.. ===========================================================================
.. 08_release.rst   Release 1.0 from a clean clone
.. ===========================================================================

=====================================
Run 8: release 1.0 from a clean clone
=====================================

1. Run
======

Commit 40aaf2f was cloned into a fresh folder with no build folder, and
`make signoff SIGNOFF_FLAGS=--release` ran there from 00:18 to 02:17 on 8
cores, with nothing else running. The target synthesized the RTL, laid out
the base revision, ran the ECO stages on it, and then ran the sign-off
command with its release bars on both configurations and the own checks on
both layouts. Verdict lines and the own checks' results are in
`08_release_excerpt.txt`. The release is named by its commit; an earlier
version of this record named a tag, which the repository does not hold.

The same `make signoff` from a clean clone of 2f22cd8 (this design with its
records) on another machine of the same kind did not reproduce the
verdict: the workload's activity run on the final netlist, which took
26.1 minutes here (base) of its 40-minute time-out, had no verdict after
40 minutes there, so power, ir and record failed on both configurations
while every measured figure equalled these. Release 1.0.1 (run 9) gives
the configurations a larger time-out and changes nothing else.

The rebuilt databases equal those of runs 5 to 7: the base and ECO
`final.def`, `final.v` and `final.spef` are byte for byte the same, and the
two GDS files differ only in their time stamps.

2. Result
=========

Both configurations ended SIGNOFF PASS with the release bars applied, and
every own check passed. The steps are given in the following table.

=================  ==========================================================
Step               Result
=================  ==========================================================
base sign-off      SIGNOFF PASS gummite_dde: 29 passed; not applicable:
                   frozen, antenna, rebuilt, levels, faults
base own checks    16 of 16 scan chains flushed, reset run passed, target
                   figures passed
ECO sign-off       SIGNOFF PASS gummite_dde_eco: 30 passed; not applicable:
                   antenna, rebuilt, levels, faults
ECO own checks     16 of 16 scan chains flushed, reset run passed, target
                   figures passed with 0 of 61,551 instances moved and the
                   flip-flops, clock tree, macros and pins as in the base
make signoff       exit 0
=================  ==========================================================

Both record checks compared all 17 figures with `runs/signoff.csv` and
passed, so the release figures equal those of run 5 (base) and run 7 (ECO):
setup +17.9 ps in both, hold +13.1 ps (base, 5 ps uncertainty) and +8.1 ps
(ECO, 10 ps uncertainty), 87.70 mW, and a drop of 1.92% on VDD and 1.54%
on VSS.

3. Not covered
==============

The release bars changed nothing that the earlier runs left out. The DRC
deck again ran on 65 of the die's 325 windows, the memory paths, power and
drop rest on typical-only memory views, and 814 compare points of the rtl
check rest on random cycles.
