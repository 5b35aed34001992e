.. ===========================================================================
.. 15_release_1_2.rst   Release 1.2 from a clean clone
.. ===========================================================================

======================================
Run 15: release 1.2 from a clean clone
======================================

1. Run
======

Release 1.2 adds the low-power revision, the production revision from this
release on, to the base, ECO and edge-fix revisions of release 1.1. The
low-power revision has the edge-fix revision's function with the memory
clocks stopped where no access needs them, and is laid out afresh from its
patched RTL (specification, section 15).

Commit 83875f8 was cloned into a fresh folder with no build folder, and
`make signoff SIGNOFF_FLAGS=--release` ran there on 8 threads. The first
invocation, from 16:45 to 16:57, synthesized the RTL and laid out all four
revisions (the base stages, the ECO stages, the edge-fix stages and the
low-power revision's own synthesis and stages), and was stopped at the
start of the base sign-off because the clone lay in a folder from which the
sign-off command finds no locked files to compare, so its lock check would
have had nothing to judge. The clone was moved, unchanged, to the folder
beside the locked files, and the same command ran again from 16:59 to
20:37 and exited with 0. It found every layout stage up to date by its content stamps, and
ran, for each of the four configurations in turn, the sign-off command with
its release bars, the step-time table and the own checks, then the
edge-fix compare points, the gating check and the low-power RTL sweep. The
continuous integration of commit 5dde4c7 ran beside it from 16:58 to
17:28. Verdict lines and the own checks' results are in
`15_release_excerpt.txt`.

The layout stages of all four revisions took about 11 minutes. The base
sign-off took 47 minutes, the ECO sign-off 49, the edge-fix sign-off 54 and
the low-power sign-off 60, and the low-power own checks, gating check and
RTL sweep 4 (wall clock, from the time stamps of the log and the run
folders).

2. Result
=========

All four configurations ended SIGNOFF PASS with the release bars, every
own check passed, and `make signoff` exited with 0, as given in the
following table.

=========================  ====================================================
Step                       Result
=========================  ====================================================
base sign-off              SIGNOFF PASS gummite_dde: 29 passed; not
                           applicable: frozen, antenna, rebuilt, levels, faults
base step times            every simulation run within a quarter of its
                           time-out
base own checks            16 of 16 scan chains flushed, reset run passed,
                           target figures passed
ECO sign-off               SIGNOFF PASS gummite_dde_eco: 30 passed; not
                           applicable: antenna, rebuilt, levels, faults
ECO step times             every simulation run within a quarter of its
                           time-out
ECO own checks             16 of 16 scan chains flushed, reset run passed,
                           target figures passed with 0 of 61,551 instances
                           moved
edge-fix sign-off          SIGNOFF PASS gummite_dde_edgefix: 30 passed; not
                           applicable: antenna, rebuilt, levels, faults
edge-fix step times        every simulation run within a quarter of its
                           time-out
edge-fix own checks        16 of 16 scan chains flushed, reset run passed,
                           target figures passed with the allowed-change list
edge-fix compare points    128 compare points differ from the ECO netlist, 0
                           undecided, all 128 endpoints of the changed cone
low-power sign-off         SIGNOFF PASS gummite_dde_lp: 31 passed; not
                           applicable: antenna, rebuilt, levels
low-power step times       every simulation run within a quarter of its
                           time-out
low-power own checks       16 of 16 scan chains flushed, reset run passed,
                           target figures passed (SLVT 3.6%, hold buffers
                           1.97%)
low-power gating check     11 of 11 runs passed
low-power compare points   the RTL sweep against the edge-fix revision passed,
                           with only the 20 memory clock pins differing and
                           0 undecided
=========================  ====================================================

Each record check compared its 19 figures with `runs/signoff.csv` and
passed, so the figures of the release equal those of run 5 (base), run 7
(ECO), run 11 (edge-fix) and run 14 (low-power). In run 14 the low-power
configuration passed 30 checks because its record check wrote the figures
and its faults check planted two faults. Here the record check compared
them, and the faults check planted all four faults of the configuration
(the dropped write, the dropped read and the two gating mutants), and saw
the gating check fail on each, so 31 checks pass.

The rebuilt databases equal the earlier runs' by their sha256 digests, as
given in the following table. Only these digests were recorded earlier;
the other files were not compared with an earlier build.

============================  ==================  ================
File                          sha256, first 16    Equal to
============================  ==================  ================
`build/flow/final.odb`        5d8c3c710aca59ec    run 5 records
`build/flow/final.spef`       38f0b83c51d5a8c8    run 5 records
`build/eco/final.odb`         9605123abf40a828    run 6 records
`build/eco/final.spef`        fce646246c0fc003    run 6 records
`build/edgefix/final.odb`     aaa040996eaadf62    run 11 records
`build/edgefix/final.def`     aa85e67a210fc57f    run 11 record
`build/lp/final.odb`          2395ea91b39db4bd    run 14 clock record
`build/lp/final.def`          c8d57415bfbf8cbf    run 14 record
============================  ==================  ================

3. Long steps against their time-outs
=====================================

The longest simulation run of each kind is given in the following table,
by the wall time that the simulator printed, against the command's time-out
times the patience of 3 (`scripts/step_times.py`; full tables in
`15_step_times_base.txt`, `15_step_times_eco.txt`,
`15_step_times_edgefix.txt` and `15_step_times_lp.txt`). The time-outs are
those of sign-off command version 1.6d.

=======================================  ====  ====  ========  =========  ========  =====
Run                                      Base  ECO   Edge-fix  Low-power  Time-out  Most
                                         min   min   min       min        min       used
=======================================  ====  ====  ========  =========  ========  =====
activity run on the final netlist        27.9  25.0  24.5      26.8       120       23%
gate-level workload, final netlist       12.6  13.7  11.4      12.9       60        23%
gate-level workload, synthesis netlist   11.4  13.6  9.1       10.6       60        23%
slowest mutant run                       1.2   1.2   1.1       1.3        30        4%
=======================================  ====  ====  ========  =========  ========  =====

The continuous integration ran beside the base sign-off for its first half
hour, and the later sign-offs had the machine to themselves.

4. Not checked
==============

The run was not repeated on a second machine. The hand-off views were not
rebuilt from this run's databases; those of run 14, from the same
low-power database, were checked there. The DRC deck again ran on 65 of
the die's 325 windows, the memory paths, power and drop rest on typical-only
memory views, 804 compare points of the low-power revision's rtl check
(810 in the edge-fix revision, 814 in the base and ECO revisions) rest on
random cycles, and the low-power RTL sweep leaves the gate enable logic to
the gating check's simulation.
