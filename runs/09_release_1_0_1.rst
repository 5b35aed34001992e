.. ===========================================================================
.. 09_release_1_0_1.rst   Release 1.0.1 from a clean clone
.. ===========================================================================

=======================================
Run 9: release 1.0.1 from a clean clone
=======================================

1. Run
======

Release 1.0 signed off on the machine that built it (run 8), but the same
`make signoff` from a clean clone on another machine of the same kind
failed power, ir and record on both configurations: the workload's activity
run on the final netlist had no verdict within its 40-minute time-out.
Release 1.0.1 gives both sign-off configurations `patience = 3`, which
triples every time-out of the command, and changes nothing else.

Commit fb3eadf was cloned into a fresh folder with no build folder, and
`make signoff SIGNOFF_FLAGS=--release` ran there from 05:16 to 07:24 on 8
cores. Other work shared the machine during the run, so the step times
below are those of a loaded machine. Verdict lines and the own checks'
results are in `09_release_excerpt.txt`.

The rebuilt databases equal those of runs 5 to 8: the base and ECO
`final.def`, `final.v` and `final.spef` and the base `final.odb` are byte
for byte the same, and the GDS files have the same sizes (they differ only
in their time stamps, as in run 8).

2. Result
=========

Both configurations ended SIGNOFF PASS with the release bars, and every own
check passed, as given in the following table.

=================  ==========================================================
Step               Result
=================  ==========================================================
base sign-off      SIGNOFF PASS gummite_dde: 29 passed; not applicable:
                   frozen, antenna, rebuilt, levels, faults
base step times    every simulation run within half its time-out
base own checks    16 of 16 scan chains flushed, reset run passed, target
                   figures passed
ECO sign-off       SIGNOFF PASS gummite_dde_eco: 30 passed; not applicable:
                   antenna, rebuilt, levels, faults
ECO step times     every simulation run within half its time-out
ECO own checks     16 of 16 scan chains flushed, reset run passed, target
                   figures passed with 0 of 61,551 instances moved
=================  ==========================================================

Every figure that the record check compares equalled the recorded ones
(`record 19 of 19 items passed` on both).

3. Long steps against their time-outs
=====================================

The longest simulation run of each kind is given in the following table,
by the wall time that the simulator printed, against the command's time-out times the
patience (`scripts/step_times.py`, full tables in `09_step_times_base.txt`
and `09_step_times_eco.txt`). The time-outs are those of sign-off command
version 1.6d, read from its installation.

=======================================  ========  ========  ========  =====
Run                                      Base min  ECO min   Time-out  Used
=======================================  ========  ========  ========  =====
activity run on the final netlist        31.4      27.7      120       26%
gate-level workload, final netlist       15.0      14.8      60        25%
gate-level workload, synthesis netlist   12.3      12.5      60        21%
slowest mutant run                       1.8       1.3       30        6%
=======================================  ========  ========  ========  =====

The base activity run took 31.4 minutes here, 79% of the 40 minutes that
release 1.0 allowed it, where run 5 took 26.1 on a quieter machine. With
patience 3 every simulation run had at least three times its duration in
hand. The checks' own totals were up to 67 minutes (ir, which waits for the
activity run); the command sets no time-out on a check as a whole.

4. Not checked
==============

The run was not repeated on a second machine, so the margin on a slower
machine is argued from the ratio above, not measured. Tool runs other than
simulations print no time of their own and are not in the table.
