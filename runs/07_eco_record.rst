.. ===========================================================================
.. 07_eco_record.rst   ECO revision signed off with its figures recorded
.. ===========================================================================

===================================================
Run 7: ECO revision sign-off with recorded figures
===================================================

1. Change
=========

Run 6 failed only the record check, because `runs/signoff.csv` held no
figures of the ECO configuration. Run 7 repeated the whole sign-off of the
same ECO layout with `--record` (commit 77395c3, output in
`build/signoff_run7`, verdict lines in `07_eco_signoff_excerpt.txt`).
Between the two commits only the repair stage's count of moved instances
changed, and the rebuilt stage wrote the same DEF.

2. Sign-off
===========

The run ended::

    SIGNOFF PASS gummite_dde_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The record check wrote the 17 figures of the ECO revision to
`runs/signoff.csv` instead of comparing them, so later runs compare with
these. Every figure equals run 6's: setup +17.9 ps, hold +8.1 ps at FF with
the 10 ps uncertainty, no pin over the 90 ps transition limit, 87.70 mW
and a drop of 1.92% on VDD and 1.54% on VSS.

The own checks ran on the same layout with `make own_checks
check_eco_targets CHECK_NETLIST=build/eco/final.v
CHECK_DEF=build/eco/final.def HOLD_LIMIT_PCT=10` and passed: all 16 scan
chains flushed, no control output unknown after reset, SLVT 7.0%, hold
buffers 1.64% of cell area, no instance moved, and the flip-flops, clock
tree, macros and pins as in the base.

3. Not covered
==============

As in run 6, the memory paths, power and drop rest on typical-only memory
views, and the DRC deck ran on 65 of the die's 325 windows.
