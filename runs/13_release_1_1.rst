.. ===========================================================================
.. 13_release_1_1.rst   Release 1.1 from a clean clone
.. ===========================================================================

======================================
Run 13: release 1.1 from a clean clone
======================================

1. Run
======

Release 1.1 adds the edge-fix revision, the production revision from this
release on, to the base and ECO revisions of release 1.0.1. The edge-fix
revision makes a flat frame exact at every legal size (specification,
section 4.3.1) and is laid into the routed ECO database as a functional ECO
(specification, section 14).

Commit 210dc55 was cloned into a fresh folder with no build folder, and
`make signoff SIGNOFF_FLAGS=--release` ran there from 10:25 to 12:54 on 8
threads, with nothing else running on the machine. The target synthesized
the RTL, laid out the base revision, ran the ECO stages on it and the
edge-fix stages on that (the patched RTL's synthesis, the cone, the patch,
two repair and route rounds), and then, for each of the three
configurations in turn, ran the sign-off command with its release bars,
the step-time table and the own checks, and last the equivalence sweep of
the compare points that differ between the ECO and edge-fix netlists.
Verdict lines and the own checks' results are in `13_release_excerpt.txt`.

The layout stages of all three revisions took 9 minutes, the base sign-off
60, the ECO sign-off 39 and the edge-fix sign-off 38 (wall clock, from the
time stamps of the run folders' first and last files).

2. Result
=========

All three configurations ended SIGNOFF PASS with the release bars, every
own check passed, and `make signoff` exited with 0, as given in the
following table.

=======================  ====================================================
Step                     Result
=======================  ====================================================
base sign-off            SIGNOFF PASS gummite_dde: 29 passed; not
                         applicable: frozen, antenna, rebuilt, levels, faults
base step times          every simulation run within a quarter of its
                         time-out
base own checks          16 of 16 scan chains flushed, reset run passed,
                         target figures passed
ECO sign-off             SIGNOFF PASS gummite_dde_eco: 30 passed; not
                         applicable: antenna, rebuilt, levels, faults
ECO step times           every simulation run within a sixth of its time-out
ECO own checks           16 of 16 scan chains flushed, reset run passed,
                         target figures passed with 0 of 61,551 instances
                         moved
edge-fix sign-off        SIGNOFF PASS gummite_dde_edgefix: 30 passed; not
                         applicable: antenna, rebuilt, levels, faults
edge-fix step times      every simulation run within a fifth of its time-out
edge-fix own checks      16 of 16 scan chains flushed, reset run passed,
                         target figures passed with the allowed-change list:
                         1,442 added, 1 removed, 82 of 61,572 moved (0.13%),
                         10,073 flip-flops, 311 clock tree cells, 12 macros
                         and 174 pins as in the ECO revision
edge-fix compare points  128 compare points differ from the ECO netlist, 0
                         undecided, all 128 endpoints of the changed cone
=======================  ====================================================

Each record check compared its 19 figures with `runs/signoff.csv` and
passed, so the figures of the release equal those of run 5 (base), run 7
(ECO) and run 11 (edge-fix). The edge-fix revision's, read from this run's
report, are setup +23.3 ps at SS (TT +231.2, FF +322.7), hold +27.7, +16.7
and +7.6 ps at SS, TT and FF with 10 ps uncertainty, 87.73 mW, a VDD drop of
1.92%, 63,001 placed cells with `cells_moved` 82, 338.53 frames/s and 23
cycles of latency. In run 11 the edge-fix configuration passed 29 checks
because its record check wrote the figures; here it compared them and
passed, so 30 checks pass.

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
============================  ==================  ================

3. Long steps against their time-outs
=====================================

The longest simulation run of each kind is given in the following table,
by the wall time that the simulator printed, against the command's time-out
times the patience of 3 (`scripts/step_times.py`; full tables in
`13_step_times_base.txt`, `13_step_times_eco.txt` and
`13_step_times_edgefix.txt`). The time-outs are those of sign-off command
version 1.6d, read from its installation.

=======================================  ====  ====  ========  ========  =====
Run                                      Base  ECO   Edge-fix  Time-out  Most
                                         min   min   min       min       used
=======================================  ====  ====  ========  ========  =====
activity run on the final netlist        23.3  19.1  21.5      120       19%
gate-level workload, final netlist       15.7  9.2   10.5      60        26%
gate-level workload, synthesis netlist   13.0  9.3   8.5       60        22%
slowest mutant run                       1.1   <1    1.1       30        4%
=======================================  ====  ====  ========  ========  =====

The ECO table lists no mutant run because every one took under a minute.
The base sign-off's simulation runs took longer than the later
configurations'; the cause was not looked into. The checks' own
totals were up to 59 minutes (ir in the base, which waits for the activity
run); the command sets no time-out on a check as a whole.

4. Hand-off views
=================

The hand-off views are not part of `make signoff`. In the same folder,
after the run, `make handoff` built them from this run's databases for all
three revisions (GDS, LEF, Liberty at SS, TT and FF each in a session of
its own corner, netlist, SPEF per corner and the self-contained SDC per
mode and corner, every name carrying the revision), and `make
handoff_timing_base`, `handoff_timing_eco` and `handoff_timing_edgefix`
timed each revision's views alone and compared them with this run's
sign-off folders, as given in the following table. All four targets
exited with 0.

==========  ==============================  ================================
Revision    Views against sign-off          LEF pins
==========  ==============================  ================================
base        PASS, 6 mode and corner pairs,  174 pins
            worst difference 0.5 ps
ECO         PASS, 6 pairs, worst 0.3 ps     the same as the base's, byte for
                                            byte
edge-fix    PASS, 6 pairs, worst 0.2 ps     the same as the base's, byte for
                                            byte
==========  ==============================  ================================

The LEF pins were compared as the text of every PIN block. The worst
differences equal those of runs 5, 6 and 11.

5. Not checked
==============

The run was not repeated on a second machine. The DRC deck again ran on 65
of the die's 325 windows, the memory paths, power and drop rest on typical-only memory
views, and 810 compare points of the edge-fix revision's rtl check (814 in
the base and ECO revisions) rest on random cycles.
