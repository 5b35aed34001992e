.. ===========================================================================
.. 04_hold_repair_signoff.rst   Hold repair stage and the passing sign-off
.. ===========================================================================

============================================
Run 4: hold repair stage and sign-off pass
============================================

1. Change
=========

The run added the stage `11_hold_repair` after detailed routing (commit
5323f72, `make layout`; the stage was named `11_eco` at that commit, and its
log lines below keep that name). It loads the fast corner alone, reads the constraints again
over the extracted wiring, repairs hold with a 5 ps margin, legalizes only
the new buffers and routes their nets again. Before the repair it showed
the sign-off's missing path at -3.0 ps::

    11_eco: fast hold before -2.991546630859375 ps
    11_eco: 2314 nets routed again

The repair added 1,045 hold buffers, and the detailed route closed with no
marker. A session of the slow corner alone, with the constraints read in
the same order, gave +13.4 ps of setup slack and +36.5 ps of hold slack.

2. Sign-off
===========

The whole sign-off ran on this layout (output in `build/signoff_full`,
figures recorded in `runs/signoff.csv`, verdict lines in
`04_signoff_excerpt.txt`) and ended::

    SIGNOFF PASS gummite_dde: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The figures before and after the stage are given in the following table.

=========================  ============  ============
Figure                     Run 3         Run 4
=========================  ============  ============
Setup slack                +17.9 ps      +17.9 ps
Hold slack                 -4.2 ps       +13.1 ps
Drop, VDD                  1.92%         1.92%
Cells placed               60,301        61,539
Cell area                  8,451 um2     8,538 um2
Hold buffers               0.75%         1.64%
Power, workload at TT      87.69 mW      87.70 mW
=========================  ============  ============

3. Not covered
==============

The drop and the paths through the memories rest on typical-only memory
views. The DRC deck ran on 65 of the die's 325 windows, as the command
samples a large die. The scan flush, the four-state reset run and the
target figures were run on this layout by the project's own checks and
passed. The ECO revision with its tighter hold and transition targets was
not run.
