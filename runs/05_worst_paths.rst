.. ===========================================================================
.. 05_worst_paths.rst   Worst setup and hold paths of the base layout
.. ===========================================================================

==========================================
Run 5: worst paths of the base layout
==========================================

1. Measurement
==============

The run timed the routed base layout of run 4 (`build/flow/final.odb` with
the flow's extracted `final.spef`) with `make worst_paths
PATHS_SIGNOFF=build/signoff_full`. Each of six sessions loads one corner
(SS, TT or FF) and one mode (`func` or `shift`), reads the parasitics,
then the mode's constraints with the clocks propagated, then the
parasitics again, as sign-off does. The sessions write their paths and
net slews, and `scripts/worst_paths.py` gathers them into
`05_worst_paths.txt` and `05_transitions.txt`. Every path is split into
the parts that add up to its slack, and the split is refused when the
parts miss the slack by more than 0.05 ps.

2. Setup
========

The five worst setup paths over both modes and all corners lie in `func`
at SS. They are given in the following table, times in ps, with the
slack that sign-off's own run 4 reported at the same endpoint.

===  ========================  ==============================  ======  ========  =====  =====  =====  =====
No.  Start unit                End unit                        Slack   Sign-off  Cells  Wires  Skew   CK-Q
===  ========================  ==============================  ======  ========  =====  =====  =====  =====
1    `u_frame_control`         `u_pixel_path.u_coordinates`    13.36   17.92     825.0  3.7    -10.7  90.4
2    `u_frame_control`         `u_pixel_path.u_coordinates`    13.56   18.07     795.1  25.7   -10.7  91.4
3    `u_frame_control`         `u_pixel_path.u_coordinates`    16.10   20.36     834.8  3.9    -10.8  91.4
4    `u_pixel_path.u_splat`    `u_pixel_path.u_splat`          16.31   25.09     755.8  33.2   -29.5  109.2
5    `u_pixel_path.u_splat`    `u_pixel_path.u_splat`          17.22   24.92     795.8  1.9    -13.0  115.6
===  ========================  ==============================  ======  ========  =====  =====  =====  =====

Paths 1 to 3 start at `slice_scale[15]` and end at bits 22, 21 and 25 of
`slice_product_high_s2`, the slice range coordinate's product of the
clamped pixel and the 27-bit scale in stages P0 and P1. Paths 4 and 5 are
the splat's corner weight product (`range_s4` to `weight_s5`) and spatial
weight product (`area_s3` to `spatial_s4`). The worst path reads::

    clock period                         1000.00
    uncertainty                           -30.00
    setup time                            -26.77
    clock-to-output                       -90.40
    cell delay, 30 cells                 -825.04
    wire delay                             -3.72
    clock skew, capture - launch + CRPR    -10.70
    slack                                  13.36

3. What limits setup
====================

Setup is limited by the depth of the one-cycle multipliers, not by wiring.
Of the worst path's 825 ps of cell delay, 217 ps fan the scale bit out
and select the partial products, four full adders and the inverters on
their carry outputs take 180 ps, the final adder's carry ripples through
eight majority cells and two gates in 257 ps, and its last stages and the
sum take 170 ps. Wires cost 2 to 33 ps on the five paths. The clock costs 10.7 ps on
paths 1 to 3, because `slice_scale[15]` in the frame control hangs on a leaf
that arrives 209.1 ps after the edge while the product registers arrive at
189.4 ps, and clock reconvergence gives back only 9.0 ps. Path 4 loses
29.5 ps the same way. The ECO revision freezes the clock tree and the flops,
so it can widen this margin only by sizing cells on these cones. More
margin would need another pipeline cut in the range coordinate multiply or
an earlier clock leaf for the scale registers.

4. Hold
=======

The five worst hold paths lie at FF, alike in both modes, and are scan
chain hops, a flop's output straight into the next flop's scan input with
no cell between. They are given in the following table, times in ps.

===  ==================================  ==================================  ======  ========  =====  =====
No.  Start unit                          End unit                            Slack   Sign-off  CK-Q   Skew
===  ==================================  ==================================  ======  ========  =====  =====
1    `u_stream_input`                    `u_tone_builder`                    14.64   13.57     39.1   11.3
2    `u_stream_input`                    `u_tone_builder`                    14.67   13.61     39.2   11.4
3    `u_grid_finisher.g_window[7]`       `u_grid_finisher`                   14.69   14.42     39.6   11.6
4    `u_grid_finisher.g_window[4]`       `u_grid_finisher.g_window[2]`       14.73   14.36     39.9   12.6
5    `u_grid_finisher.g_window[1]`       `u_grid_finisher`                   14.79   14.79     40.8   13.3
===  ==================================  ==================================  ======  ========  =====  =====

On each hop the capture clock arrives 22 to 27 ps after the launch clock,
and reconvergence gives back 10 to 14 ps. The 11 to 13 ps of skew that is
left, the 8 ps hold time and the 5 ps uncertainty are set against about
40 ps of clock-to-output. The ECO revision's 10 ps hold uncertainty takes
5 ps more from every hold slack, which leaves these hops at about 9.6 ps
here and sign-off's worst endpoint at 8.1 ps, so they stay met.

5. Against sign-off
===================

The worst slack of each session and sign-off's figure for the same
layout (`build/signoff_full/report.json`) are given in the following
table, in ps.

=====  ======  ========  ========  ==========  ========  ========  ==========
Mode   Corner  Setup     Sign-off  Difference  Hold      Sign-off  Difference
=====  ======  ========  ========  ==========  ========  ========  ==========
func   SS      13.36     17.92     -4.56       36.50     36.04     +0.46
func   TT      228.70    231.94    -3.24       24.10     23.76     +0.34
func   FF      321.16    323.53    -2.37       14.64     13.11     +1.53
shift  SS      5508.26   5515.99   -7.73       36.50     36.04     +0.46
shift  TT      5653.30   5658.07   -4.77       24.10     23.76     +0.34
shift  FF      5728.37   5732.92   -4.55       14.64     13.11     +1.53
=====  ======  ========  ========  ==========  ========  ========  ==========

These sessions are 2.4 to 8.8 ps more pessimistic than sign-off for setup
and up to 1.8 ps more optimistic for hold. Sign-off extracts the layout
again with its own via resistances instead of reading the flow's SPEF,
and reads its own copies of the sequential views, which differ from the
kit's only in the clock gates' `when` conditions. On the worst path its
launch clock arrives 2.5 ps later, its capture clock 2.2 ps later and its
data 2.4 ps earlier. Both agree on the worst setup endpoint. Sign-off's
worst hold endpoint, `u_grid_finisher.prior_odd_amount[1][5]` at 13.11 ps,
shows 14.89 ps here. The 4.5 ps that the flow's own extraction takes from
setup is the margin that a flow stage sees and sign-off does not.

6. Not covered
==============

Paths through the memories rest on their typical-only views with a 10%
derate and are estimates. The flow's SPEF comes from the one set of
extraction rules that the kit has, read at every corner, and no crosstalk
is timed. The comparison is with sign-off run 4 in `build/signoff_full`.
The sign-off run going into `build/signoff_run5` had not written its
report when this record was made, so it is not compared.
