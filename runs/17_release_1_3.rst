.. ===========================================================================
.. 17_release_1_3.rst   Release 1.3 from a clean clone
.. ===========================================================================

======================================
Run 17: release 1.3 from a clean clone
======================================

1. Run
======

Release 1.3 adds the 1.2 GHz grade (specification, section 16), for the
chip's faster bin, to the base, ECO, edge-fix and low-power revisions of
release 1.2. The low-power revision stays the production revision at
1.0 GHz.

Commit 78c7c8f was cloned into a fresh folder beside the locked files, with
no build folder, and `make signoff SIGNOFF_FLAGS=--release` ran there once,
from 02:23 to 05:43. Its exit code was not captured; its log holds no error
line of make, which names any step that fails, and its step log no failed
step. It synthesized the RTL and laid out all five revisions from the
committed files (02:23 to 02:35), then ran the sign-off command with its
release bars on the five configurations, two at a time at seven threads
each: the grade from 02:35 beside the base from 02:53, the low-power
revision from 03:40 beside the ECO revision from 03:58, and then the
edge-fix revision alone at eight threads from 04:59. After each sign-off it
ran that configuration's step-time table and own checks. The verdict lines
of each configuration, taken from its own report with the own checks' result
lines, are in `17_release_excerpt.txt`, and the long steps' times in
`17_step_times_base.txt`, `17_step_times_eco.txt`,
`17_step_times_edgefix.txt`, `17_step_times_lp.txt` and
`17_step_times_fast.txt`.

The machine was not the release run's alone. Beside the layouts and the
first pair, single runs of the project's own checks took one or two cores
(the gating checks at two jobs, 02:25 to 02:29, and six scan frame runs one
after another, 02:31 to 02:50), and beside the edge-fix sign-off the
hand-off views of section 4 were built in the same clone at four threads
(05:03 to 05:13) and timed against the release's sign-off runs (05:13 to
05:41). The comparison of the base views rewrites `runs/05_handoff_sdc.txt`
in the clone's working tree (05:18), so the edge-fix step-time table,
written at 05:42, names the commit as `78c7c8f-dirty`. That file is an input
of no sign-off, own check or step-time table, and the edge-fix sign-off had
started at 04:59.

The commits after 78c7c8f up to this record change no design file, RTL,
patch, constraint, configuration or layout script. They add a third bad
input to the gating check's test and name a clear in one assertion's
message without padding, add the dont_touch flags and each spare kind's
reach to the spare cell check, add the two generators of this record
(`scripts/release_excerpt.py`, `scripts/compare_gds.py`), and change
documents.

2. Result
=========

All five configurations ended SIGNOFF PASS with the release bars and every
own check passed, as given in the following table. The exit status of
`make signoff` was not captured (section 1), so this record does not give
it; an earlier version of this section said that it was 0, which no run
supports. From release 1.4 `scripts/launch_signoff.sh` starts the release
and writes make's exit status to `build/signoff_exit_status.txt`. Each record check compared its 19 figures with `runs/signoff.csv`
and passed, so the figures of the release equal those of run 5 (base), run
7 (ECO), run 11 (edge-fix), run 14 (low-power) and run 16 (grade).

========================  ========================================================
Step                      Result
========================  ========================================================
grade sign-off            SIGNOFF PASS gummite_dde_fast: 31 passed; not
                          applicable: antenna, rebuilt, levels
grade own checks          16 of 16 chains flushed, reset run passed, targets
                          passed (SLVT 14.4%, hold buffers 1.88%)
grade scan frame          seed 1 at 833 ps: 21,248 bits shifted, 0 wrong, all
                          1,474,560 workload beats as expected
grade spare cells         546 cells in 42 groups in place, 1,218 inputs tied,
                          worst reach 25.24 um
grade gating check        11 of 11 runs passed
grade compare points      every point equal to the low-power RTL's, 0 undecided
base sign-off             SIGNOFF PASS gummite_dde: 29 passed; not applicable:
                          frozen, antenna, rebuilt, levels, faults
base own checks           16 of 16 chains flushed, reset run passed, targets
                          passed
low-power sign-off        SIGNOFF PASS gummite_dde_lp: 31 passed; not
                          applicable: antenna, rebuilt, levels
low-power own checks      16 of 16 chains flushed, reset run passed, targets
                          passed (SLVT 3.6%, hold buffers 1.97%)
low-power scan frame      seed 1 at 1.0 ns: 0 wrong chain bits, all workload
                          beats as expected
low-power gating check    11 of 11 runs passed
low-power compare points  only the 20 memory clock pins differ from the
                          edge-fix RTL, 0 undecided
ECO sign-off              SIGNOFF PASS gummite_dde_eco: 30 passed; not
                          applicable: antenna, rebuilt, levels, faults
ECO own checks            16 of 16 chains flushed, reset run passed, targets
                          passed with 0 of 61,551 instances moved
edge-fix sign-off         SIGNOFF PASS gummite_dde_edgefix: 30 passed; not
                          applicable: antenna, rebuilt, levels, faults
edge-fix own checks       16 of 16 chains flushed, reset run passed, targets
                          passed with 82 of 61,572 instances moved and only
                          the allowed changes
edge-fix compare points   128 compare points differ from the ECO netlist, 0
                          undecided, as allowed
========================  ========================================================

The rebuilt databases equal the earlier runs' by their sha256 digests, as
given in the following table.

============================  ==================  ==================
File                          sha256, first 16    Equal to
============================  ==================  ==================
`build/flow/final.odb`        5d8c3c710aca59ec    run 5 records
`build/flow/final.spef`       38f0b83c51d5a8c8    run 5 records
`build/eco/final.odb`         9605123abf40a828    run 6 records
`build/eco/final.spef`        fce646246c0fc003    run 6 records
`build/edgefix/final.odb`     aaa040996eaadf62    run 11 records
`build/edgefix/final.def`     aa85e67a210fc57f    run 11 record
`build/lp/final.odb`          2395ea91b39db4bd    run 14 clock record
`build/lp/final.def`          c8d57415bfbf8cbf    run 14 record
`build/fast/final.odb`        f9b1b36d03a44331    run 16 record
`build/fast/final.def`        aa7b8c37ff7e7b56    run 16 record
`build/fast/final.spef`       28bd07b328762913    run 16 record
`build/fast/final.v`          079feed40a9e1ad3    run 16 record
============================  ==================  ==================

The GDS streams carry the time at which they were written in their library
and structure headers, so their digests differ from the earlier builds'
(the grade's is 2933dfaefd7dd2a8 here and 01bf9c11e18c50e0 in run 16).
`scripts/compare_gds.py` compared each of the five with the stream of the
same revision built in the previous session from the same inputs, record by
record with those dates left out, and found every record equal (9,775,166
to 10,365,508 records).

3. Wall time and long steps
===========================

The wall time of each step, from the log that `make signoff` writes
(`build/signoff_steps.log`, in `17_release_excerpt.txt`), is given in the
following table, in minutes. The own checks include the scan frame runs,
gating checks, spare cells and compare points of the configuration.

==========================  ===========  ===========  ==========  =============
Configuration               Started      Sign-off     Own checks  Threads
==========================  ===========  ===========  ==========  =============
layouts of all five         02:23        12 (stages)  n/a         8
grade                       02:35        52           9           7, in a pair
base                        02:53        46           0           7, in a pair
low-power                   03:40        70           8           7, in a pair
ECO                         03:58        59           0           7, in a pair
edge-fix                    04:59        42           1           8, alone
whole run                   02:23        200 in all   n/a         n/a
==========================  ===========  ===========  ==========  =============

The two pairs took 65 minutes (02:35 to 03:40) and 78 minutes (03:40 to
04:58). One after another at eight threads the same sign-offs took 103
minutes (grade 56 in run 16, base 47 in run 15) and 109 minutes (low-power
60, ECO 49, both in run 15). In the first pair the grade took 52 minutes
and the base 46; in the second the low-power revision took 70 and the ECO
revision 59, 17% and 20% longer than alone.

The longest simulation run of each kind is given in the following table, by
the wall time that the simulator printed, against the command's time-out
times the patience of 3 (`scripts/step_times.py`). The time-outs are those
of sign-off command version 1.6d.

=======================================  ====  ====  ========  =========  =====  ========  =====
Run                                      Base  ECO   Edge-fix  Low-power  Grade  Time-out  Most
                                         min   min   min       min        min    min       used
=======================================  ====  ====  ========  =========  =====  ========  =====
activity run on the final netlist        21.4  26.9  23.5      28.7       26.7   120       24%
gate-level workload, final netlist       11.8  12.9  10.9      13.9       10.2   60        23%
gate-level workload, synthesis netlist   10.9  13.5  10.3      10.6       9.3    60        23%
slowest mutant run                       1.0   1.6   < 1       1.8        1.3    30        6%
=======================================  ====  ====  ========  =========  =====  ========  =====

4. Hand-off views
=================

`make handoff` ran in the release clone beside the edge-fix sign-off and
wrote the views of all five revisions from the release's databases. Every
Liberty view, LEF abstract, netlist and hand-off SDC is byte for byte equal
to the views written in the previous session from the databases of the same
digests, from which the hand-off records of runs 14 and 16 were made, and
every revision's LEF holds the base's 174 PIN blocks. The SPEF files
differ only in their `*DATE` line, and the GDS copies are the streams
compared above. `make handoff_timing_base`, `_eco`, `_lp` and `_fast` timed
the views alone against the release's own sign-off runs, and each passed in
all six mode and corner pairs within 3 ps; the records that they wrote
(`05_handoff_sdc.txt` and the others) differ from the committed ones only in
the header lines that name the commit and the sign-off run folder, and in
the ECO record's sign-off verdict, which is PASS here and FAIL in run 6,
whose record check had no figures yet. `make handoff_timing_edgefix` ran
after the release run had ended (05:45), against its edge-fix sign-off, and
passed in the same way.

5. Not checked
==============

The run was not repeated on a second machine. The DRC deck again ran on 65
of the die's 325 windows, the memory paths, power and drop rest on
typical-only memory views, and the rtl check's random compare points (811
in the grade and 804 in the low-power revision) rest on random cycles, as
in runs 15 and 16. The continuous integration of the release commit is not
part of this run; it passed on commit 78c7c8f in the previous session.
