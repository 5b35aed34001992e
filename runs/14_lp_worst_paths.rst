.. ===========================================================================
.. 14_lp_worst_paths.rst   Worst setup and hold paths of the low-power layout
.. ===========================================================================

===============================================
Run 14: worst paths of the low-power layout
===============================================

1. Measurement
==============

The run timed the routed low-power layout of run 14 (`build/lp/final.odb`,
sha256 2395ea91b39db4bd, with the flow's extracted `final.spef`) with
`make lp_worst_paths`. Each of six sessions loads one corner (SS, TT or FF)
of the revision's own views, which take the clock gates from the LVT
sequential library, and one mode of the ECO revision's constraints
(`build/eco/constraints`, `clk_core` at 1.000 ns). It reads the
parasitics, the constraints with the clocks propagated and the parasitics
again, as `make worst_paths` does for the base layout.
`scripts/worst_paths.py` wrote `14_lp_worst_paths.txt` and
`14_lp_worst_paths.transitions.txt`. Every path is split into the parts
that add up to its slack, and a split that misses by more than 0.05 ps is
refused.

The record compares each path with sign-off's own run of this layout
(`build/signoff/gummite_dde_lp`, its `report.json` and
`timing/MODE/CORNER/sta.tsv`). Where no data net reaches the census floor
of 60 ps, as at TT (56.4 ps) and FF (47.0 ps) here, the slew comparison
names the session's worst net in place of its pin.

2. Setup
========

The five worst setup paths lie in `func` at SS. They are given in the
following table, times in ps, with sign-off's slack at the same endpoint.
Skew is the capture minus the launch clock plus the reconvergence credit,
and CK-Q is the register file's read access on path 2.

===  ==============================  ==============================  ======  ========  =====  =====  =====  =====
No.  Start unit                      End unit                        Slack   Sign-off  Cells  Wires  Skew   CK-Q
===  ==============================  ==============================  ======  ========  =====  =====  =====  =====
1    `u_pixel_path.u_accumulate_6`   `u_pixel_path.u_splat_bank_6`   20.26   25.31     751.8  7.9    -47.7  92.3
2    `u_pixel_path.u_splat_bank_4`   `u_pixel_path.u_splat_bank_4`   20.56   25.68     649.6  5.6    -4.5   239.8
3    `u_pixel_path.u_splat`          `u_pixel_path.u_splat`          21.00   26.96     802.2  6.6    -8.0   102.7
4    `u_pixel_path.u_accumulate_4`   `u_pixel_path.u_splat_bank_4`   21.25   28.21     712.2  8.8    -60.3  117.4
5    `u_tone_builder`                `u_tone_builder`                21.46   34.13     793.6  4.1    -11.7  107.4
===  ==============================  ==============================  ======  ========  =====  =====  =====  =====

Paths 1 and 4 are the forward side of accumulate loops 6 and 4. They start
at the select registers `take_last` and `take_read`, pass the forward
select and both adds, and end at the register file's write data. Path 2 is
the read side of loop 4, from the register file's read data to its write
data. Path 3 is the splat's corner weight product (`range_s4` to
`weight_s5`) and path 5 the tone builder's cumulative sum (`held_value` to
`total`). The worst path reads::

    clock period                         1000.00
    uncertainty                           -30.00
    macro setup time                      -50.00
    clock-to-output                       -92.33
    cell delay, 27 cells                 -751.75
    wire delay                             -7.92
    clock skew, capture - launch + CRPR    -47.74
    slack                                  20.26

3. What limits setup
====================

The loops limit setup, on both of their sides at once. The write data is
captured on the register file's write clock, which reaches the pin at
197.2 ps (bank 6) and 200.1 ps (bank 4) through its clock gate and buffer.
The loops' own registers are clocked at 265.3 and 280.7 ps from the
register tree, so the forward side loses 68 to 81 ps to skew, of which
reconvergence gives back 20.3 ps. The read side launches on the read
clock at 234.1 ps and keeps 29.5 ps of reconvergence credit, so it loses
only 4.5 ps, but it spends 239.8 ps in the register file's access. The two
sides end within 1 ps of each other.

The family record of the same layout (`make path_families` with this
database and SPEF, section 5) gives the loops' other endpoints. At SS the
read data reaches the forwarded word with 45.2 to 151.7 ps to spare and
the finisher's read-out word with 493.1 ps or more, and the paths into the
banks' clock gate enables and read addresses have 233.7 and 661.7 ps or
more. At FF the least hold slack of each loop is at the read address (15.6
to 37.0 ps, against the register file's 50 ps hold time) and at the write
data from the loop's own registers (23.2 to 62.5 ps). These two figures
bound any move of the memory clocks that the grade's schedule makes.

4. Hold
=======

The five worst hold paths lie at FF, alike in both modes, and are scan
chain hops, a flop's output straight into the next flop's scan input. They
are given in the following table, times in ps.

===  ==============================  ===================================  ======  ========  =====  =====
No.  Start unit                      End unit                             Slack   Sign-off  CK-Q   Skew
===  ==============================  ===================================  ======  ========  =====  =====
1    `u_pixel_path.u_accumulate_2`   `u_pixel_path.u_splat`               10.63   10.42     38.0   9.6
2    `u_tone_builder`                `u_tone_builder.g_back_knot[50]`     11.39   11.18     39.2   10.6
3    `u_grid_finisher.g_window[7]`   `u_grid_finisher.g_window[7]`        11.55   11.60     35.4   7.1
4    `u_pixel_path.u_coordinates`    `u_pixel_path.u_coordinates`         11.69   11.32     38.9   9.7
5    `u_config_registers`            `u_config_registers`                 11.74   11.44     39.2   10.1
===  ==============================  ===================================  ======  ========  =====  =====

On each hop the capture clock arrives 20.7 to 31.0 ps after the launch
clock and reconvergence gives back 10.6 to 21.3 ps. The 7.1 to 10.6 ps of
skew that is left, the 6.8 to 7.8 ps hold time and the revision's 10 ps
uncertainty are set against 35.4 to 39.2 ps of clock-to-output.

5. Against sign-off and at the grade's period
=============================================

The worst slack of each session and sign-off's figure for the same layout
are given in the following table, in ps.

=====  ======  ========  ========  ==========  ========  ========  ==========
Mode   Corner  Setup     Sign-off  Difference  Hold      Sign-off  Difference
=====  ======  ========  ========  ==========  ========  ========  ==========
func   SS      20.26     25.31     -5.05       38.40     38.84     -0.44
func   TT      208.66    211.50    -2.85       23.36     23.39     -0.03
func   FF      308.03    310.77    -2.74       10.63     10.21     +0.42
shift  SS      5452.00   5456.75   -4.75       38.40     38.84     -0.44
shift  TT      5619.23   5622.22   -2.99       23.36     23.39     -0.03
shift  FF      5708.84   5710.83   -1.99       10.63     10.21     +0.42
=====  ======  ========  ========  ==========  ========  ========  ==========

As on the base layout, the flow's own extraction is 2 to 5 ps more
pessimistic than sign-off for setup. Timed on sign-off's own parasitics
(`parasitics/SS.spef` of that run) by `make path_families`, the worst setup
slack at SS is 24.54 ps and the worst hold slack at FF 10.27 ps.

The same layout was timed by `make path_families` with the speed grade's
constraints (`build/fast/constraints`, 833 ps) as well, with the flow's
SPEF at SS and FF. Only the period and the reset bound change, so every
clocked setup slack falls by 167 ps and hold is unchanged. The worst slack of
each accumulate loop is given in the following table, in ps.

==========  ======  ======  ======  ======  ======  ======  ======  ======
Period      Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5  Bank 6  Bank 7
==========  ======  ======  ======  ======  ======  ======  ======  ======
1000 ps     24.20   30.86   25.44   28.27   20.56   33.80   20.26   38.61
833 ps      -142.8  -136.1  -141.6  -138.7  -146.4  -133.2  -146.7  -128.4
==========  ======  ======  ======  ======  ======  ======  ======  ======

At 833 ps the layout fails 1,538 endpoints at SS in 65 pairs of start and
end unit, by up to 146.7 ps. The loops are not alone: the range products
miss by up to 145.1 ps, the splat weights by 146.0 ps, the slice
interpolation by 144.6 ps, the tone builder by 145.5 ps and the grid
finisher by 143.8 ps. This layout was built for 1.0 GHz, so these figures
show the depth of its logic, not what a layout built for the grade gives.
The setup slack at FF stays positive (141.0 ps).

6. Not covered
==============

Paths through the memories rest on their typical-only views with a 10%
derate and are estimates. The flow's SPEF comes from the one set of
extraction rules that the kit has, read at every corner, and no crosstalk
is timed. At TT and FF the slew comparison names a net, not a pin, for
the reason in section 1. The family records of sections 3 and
5 were written into the build folder and are not kept here.
