.. ===========================================================================
.. 05_transition_census.rst   Data transitions of the base layout over 90 ps
.. ===========================================================================

==================================================
Run 5: transition census for the 90 ps ECO limit
==================================================

1. Measurement
==============

The ECO revision lowers the transition limit on data nets from 120 ps to
90 ps. The census counts the data nets of the routed base layout of run 4
by the largest slew at any of their pins, at each corner, to size the ECO
that holds them to 90 ps. It ran in the same six sessions as the worst
paths (`make worst_paths PATHS_SIGNOFF=build/signoff_full`, script
`scripts/worst_paths.tcl`), with the flow's extracted SPEF. A net is a clock
net when a clock reaches one of its pins, and a data net otherwise. Scan
enable is lifted from case analysis for the census, because its tree is a
data net that the limit covers. The `shift` sessions give the same slews as
the `func` sessions, whose figures are given here.

2. Census
=========

The counts of the 65,637 data nets by slew band are given in the following
table, slews in ps.

======  =======  =======  ========  =========  ==========  ===========
Corner  70-80    80-90    90-120    Over 120   Worst data  Worst clock
======  =======  =======  ========  =========  ==========  ===========
SS      364      22       3         0          97.80       69.51
TT      1        0        0         0          72.43       62.06
FF      0        0        0         0          62.02       61.14
======  =======  =======  ========  =========  ==========  ===========

Only the slow corner has data nets over 90 ps, so the ECO is sized there.
Sign-off's slew check on the same layout names the same worst pin,
`u_pixel_path.u_slice.value_s5[55]/SE`, at 95.52 ps at SS and 70.97 ps at
TT, 1.5 to 2.3 ps under this census. At FF its worst pin is a clock pin at
62.34 ps. No clock net comes within 10 ps of its 80 ps limit.

3. Nets over 90 ps
==================

The three data nets over 90 ps at SS are given in the following table.

=======================  =====  ====================  =====  =======  =====  ===============================  ======================
Net                      Slew   Driver cell           Loads  Wire um  fF     Unit                             Cause
=======================  =====  ====================  =====  =======  =====  ===============================  ======================
`scan_en_branch18820`    97.80  BUFx6f_ASAP7_75t_R    19     79.0     30.6   `u_pixel_path.u_slice`           high fanout, long wire
`scan_en_branch18833`    96.69  BUFx6f_ASAP7_75t_R    20     104.3    32.8   `u_pixel_path.u_slice`,          high fanout, long wire
                                                                             `u_pixel_path.u_coordinates`
`_008303_`               91.03  SDFHx1_ASAP7_75t_R    3      22.8     5.0    `u_pixel_path.u_accumulate_1`    weak driver
=======================  =====  ====================  =====  =======  =====  ===============================  ======================

The two scan enable branches each drive the scan enable pins of 19 or 20
flops of the slice and coordinate registers over 79 to 104 um of wire.
Their BUFx6f drivers already put out 89 to 92 ps, and the wire adds 4 to
9 ps.
The third net is the output of `last_word[11]` in the accumulate loop of
splat bank 1. The scan flop's x1 output drives the forward mux, the read
word mux and the next scan input, and its own output slew is 91 ps. Its
setup slack at SS is 468 ps, so a buffer costs nothing in timing.

4. Causes
=========

The data nets over 80 ps at SS are classed in the following table by the
rules of the census: a macro output pin, an input port, high fanout (16
loads or more) and a long wire (50 um or more, or 10 ps or more gained
along the wire) are looked for in that order, and a net with none of them
has a weak driver.

=======================  ========  =========  ====================================
Cause                    80-90 ps  Over 90    Drivers
=======================  ========  =========  ====================================
Weak driver              19        1          18 scan flop outputs (SDFHx1), one
                                              full adder sum, one INVx1
High fanout, long wire   3         2          scan enable buffers (BUFx6f)
Macro output pin         0         0
Input port               0         0
=======================  ========  =========  ====================================

Sixteen of the 18 weak flop outputs are `last_word` bits of the accumulate
loops of banks 0 to 4, 6 and 7, each a SDFHx1 driving three loads over 15
to 23 um. The other two are the splat's `weight_s6[28]` and
`weighted_s6[106]`.

5. ECO size
===========

Holding every data net to 90 ps at SS takes three changes: a second buffer
or a BUFx12f in place of the BUFx6f on each of the two scan enable
branches, and a buffer after `last_word[11]` of loop 1, because the ECO
freezes the flops. A margin of 10 ps, which covers the 2 ps by which this
census and sign-off disagree and the load that the ECO's own hold buffers
add, brings in the 22 nets between 80 and 90 ps: 17 more flop outputs, 3
scan enable branches and 2 logic cells, 25 changes in all. The 364 nets
between 70 and 80 ps need none, but they show how close the SDFHx1
outputs run to the new limit at SS.

6. Not covered
==============

The census uses the flow's SPEF, which sign-off replaces with its own
extraction. Slews through the memories' pins rest on their typical-only
views. The census was not repeated after an ECO, and the sign-off run going
into `build/signoff_run5` had not finished, so it is not compared.
