.. ===========================================================================
.. README.rst   Table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
below gives the stage that each run reached and its main figures. Times are
in ps, areas in um2, and the slack is at the slow corner unless stated.

===  =========  ============  ======  =======  ======  ========  =====  ===========  ==============================
Run  Commit     Stage         WNS     TNS      Hold    Overflow  DRC    Cell area    Record
===  =========  ============  ======  =======  ======  ========  =====  ===========  ==============================
1    8442aea    placement     -19.2   -92.9    n/a     n/a       n/a    7,428 (syn)  `01_trial_placement.rst`
2    39db5fd    sign-off      +30.7   0        +3.4    0         0      8,503        `02_first_signoff.rst`
3    1a74dad    sign-off      +17.9   0        -4.2    0         0      8,451        `03_supply_mesh.rst`
4    5323f72    sign-off      +17.9   0        +13.1   0         0      8,538        `04_hold_repair_signoff.rst`
5    4f76a67    sign-off      +17.9   0        +13.1   0         0      8,538        `05_base_closure.rst`
6    1c2ff1b    ECO sign-off  +17.9   0        +8.1    0         0      8,539        `06_eco_revision.rst`
7    77395c3    ECO sign-off  +17.9   0        +8.1    0         0      8,539        `07_eco_record.rst`
8    40aaf2f    release       +17.9   0        +13.1,  0         0      8,538,       `08_release.rst`
                                               +8.1                     8,539
9    fb3eadf    release       +17.9   0        +13.1,  0         0      8,538,       `09_release_1_0_1.rst`
                                               +8.1                     8,539
10   working    edge-fix      -252.3  n/a      n/a     n/a       15136  n/a          `10_edgefix_layouts.rst`
     tree       layouts       to                                 to 0
                              +14.9
11   73753d7    edge-fix      +23.3   0        +7.6    0         0      8,679        `11_edgefix_signoff.rst`
                sign-off
12   853dbd2    edge-fix      n/a     n/a      n/a     n/a       n/a    n/a          `12_edgefix_tests_excerpt.txt`
                tests
13   210dc55    release       +17.9,  0        +13.1,  0         0      8,538,       `13_release_1_1.rst`
                              +17.9,           +8.1,                    8,539,
                              +23.3            +7.6                     8,679
14   ef8ee42    low-power     +25.3   0        +10.2   0         0      9,176        `14_lp_signoff.rst`
                sign-off
15   83875f8    release       +17.9,  0        +13.1,  0         0      8,538,       `15_release_1_2.rst`
                              +17.9,           +8.1,                    8,539,
                              +23.3,           +7.6,                    8,679,
                              +25.3            +10.2                    9,176
16   df17e8f    grade         +13.4   0        +10.2   0         0      9,424        `16_fast_signoff.rst`
                sign-off
17   78c7c8f    release       +17.9,  0        +13.1,  0         0      8,538,       `17_release_1_3.rst`
                              +17.9,           +8.1,                    8,539,
                              +23.3,           +7.6,                    8,679,
                              +25.3,           +10.2,                   9,176,
                              +13.4            +10.2                    9,424
18   66b2af7    code-clip     +13.4   0        +10.2   0         0      9,424        `18_codeclip_signoff.rst`
                sign-off
19   197ce8b    code-clip     +12.8   0        +7.9    0         0      9,490        `19_codeclip_reset.rst`
                sign-off
20   d4508af    code-clip     +10.1   0        +8.7    0         0      9,490        `20_codeclip_clock_split.rst`
                sign-off
===  =========  ============  ======  =======  ======  ========  =====  ===========  ==============================

Runs 2 to 8 give sign-off's own slack over both modes and all three
corners. Their overflow is that of the final global route, and their DRC
count is the router's and the kit deck's markers outside the classes that
stock blocks break. Run 2 failed the structure and drop checks, run 3 the
hold check at the fast corner, and runs 4 and 5 passed. Run 5 is the
layout of run 4, rebuilt byte for byte after the hold repair stage was
renamed, signed off with the outline goal. Run 6 is the ECO revision on
that base, signed off with its own constraints (10 ps hold uncertainty,
90 ps data transition), and failed only the record check, which had no
figures of the ECO yet. Run 7 repeated it with the figures recorded and
passed. Run 8 is release 1.0 (commit 40aaf2f): both revisions rebuilt in a
clean clone and signed off with the release bars by `make signoff`. Run 9
is release 1.0.1 (commit fb3eadf), the same with the sign-off time-outs
tripled, after release 1.0's run timed out in the activity run on another
machine; its record gives each long step's time against its time-out.
Run 10 is the series of first layouts of the edge-fix revision on the routed ECO
database, with the flow's own figures; they chose the RTL form of the fill
and the stages' settings. Run 11 signed the edge-fix revision off whole,
and run 12 repeated its bench, coverage, mutants and gate-level checks
after the flat edge case was extended to kill a surviving mutant. Run 13
is release 1.1 (commit 210dc55): all three revisions rebuilt in a clean
clone and signed off with the release bars by `make signoff`, with each
long step's time against its time-out. Run 14 is the low-power revision,
laid out afresh from its patched RTL and signed off whole on the layout of
commit ef8ee42 (SIGNOFF PASS, 30 passed, 34.93 mW on the workload). Its
record gives the layout series, the expected and measured power and the
hand-off views, and its other files the clock structure, the expected
memory power, the hand-off timing, the verdict lines and the step times.
Run 15 is release 1.2 (commit 83875f8): all four revisions rebuilt in a
clean clone and signed off with the release bars by `make signoff`.
Run 16 is the 1.2 GHz grade: the low-power RTL measured at placement for
833 ps, laid out afresh with spare cells and signed off whole on the layout
of commit df17e8f (SIGNOFF PASS, 30 passed, +13.4 ps at 833 ps, 42.05 mW
on the workload). Its record gives the measurement, the two layouts and
the figures beside the low-power revision's, and its other files the path
families at placement and routed, the worst paths, the clock structure,
the hand-off timing, the verdict lines and the step times.
The worst-path record of run 14's layout (`14_lp_worst_paths.rst`) was
written beside run 16, on the same database and compared with run 14's
sign-off. Run 17 is release 1.3 (commit 78c7c8f): all five revisions
rebuilt in a clean clone to the digests of runs 5, 6, 11, 14 and 16 and
signed off with the release bars by `make signoff`, two sign-offs side by
side, with each configuration's wall time and each long step's time
against its time-out, and the hand-off views rebuilt from its databases.
Run 18 is the code-clip revision: the grade's routed database rebuilt to
run 16's digest, measured at both candidate boundaries, changed in M1 to M5
with 32 of its spare cells, and signed off whole on the layout of commit
66b2af7 (SIGNOFF PASS, 30 passed, masks M1 to M5 and V1 to V4 changed).
Its record gives the routing of the change, the figures beside the grade's,
the DRC windows with their seeds and the own stand-in for the one window
that no draw reached, and the own checks, and its other files the verdict
lines, step times, worst paths, transitions, map, mask list, compare
points and hand-off timing. Section 2 of run 17's record was corrected: it
had said that `make signoff` exited with 0, which was not captured.
Run 19 is the code-clip revision with the port reset gates: the two mends
tried in metal alone on run 18's layout (a first-stage reset of the port
registers, which the crossings check failed, and a gate fed from the
grade's reset tree, which missed setup at the ports by 222.1 ps), then the
revision laid out afresh from its patched RTL with the grade's flow and a
clock split stage of its own, and signed off whole on the layout of commit
197ce8b (SIGNOFF PASS, 30 passed, +12.8 ps at 833 ps, 42.01 mW on the
workload). Run 18's layout is superseded; its scripts run at commit
d131be4. Its record gives the trials, the stage timing, the figures beside
runs 16 and 18 and the own steps, and its other files the verdict lines,
step times, RTL sweep against the grade and clock structure.
Run 19's layout has two clock pins over the SDCs' 80 ps clock-path limit
(`clock_split_0/A`, 88.3 ps at SS and 80.4 ps at TT, and
`macro_clock_buffer23534/A`, 82.1 ps at SS), which its sign-off passed;
the 88.3 ps of its record's figure table is that clock pin, and its worst
data transition is 80.4 ps. Run 20 is the code-clip revision laid out
again with the clock split stage changed so that every clock pin is within
the limit, and signed off whole on the layout of commit d4508af (SIGNOFF
PASS, 30 passed, +10.1 ps at 833 ps, 42.01 mW on the workload). Its record
gives the stage's change, the clock-path check that stands in for that
part of sign-off's electrical check with its result on every revision's
layout, the figures beside runs 16 and 19 and the own steps, and its other
files the verdict lines, step times, clock-path transitions, clock
structure, worst paths and hand-off timing.
