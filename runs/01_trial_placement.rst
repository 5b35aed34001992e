.. ===========================================================================
.. 01_trial_placement.rst   First full-size synthesis and placement
.. ===========================================================================

======================================
Run 1: trial netlist through placement
======================================

1. Purpose
==========

The run took the full RTL at `RANGE_VERTICES` = 8 from synthesis through
scan swap, global placement, stitching and detailed placement on the
designed floorplan, at 1.0 GHz with scan flops, clock gates, 5% OCV and
30 ps of setup uncertainty in. It ran on commit 8442aea with `make place`.

2. Size
=======

Synthesis was repeated at the three accepted range-vertex counts to choose
the one nearest the planned 50,000 cells.

================  ===============  ==========  ===================
RANGE_VERTICES    Standard cells   Flip-flops  Cell area with scan
================  ===============  ==========  ===================
6                 43,832           9,691       7,176 um2
7                 44,842           9,882       7,322 um2
8                 45,186           10,073      7,428 um2
================  ===============  ==========  ===================

Every count lies under 50,000, so `RANGE_VERTICES` stays at 8. The count
moves little with the range vertices, because the histogram, the curve
buffers and the accumulate loops do not depend on them. An earlier RTL
state, before the tone builder's bins moved from one clock gate each to one
shared gate, gave 41,006 cells.

3. Timing at placement
======================

The worst setup slack after detailed placement was -19.2 ps with a total
of -92.9 ps, within the target of -50 ps. The report groups the latest
endpoints by the modules at their two ends.

::

    worst_ps  failing  latest   from                        to
    -19.2     4        157      u_pixel_path.u_splat        u_pixel_path.u_splat
    -15.1     2        62       u_pixel_path.u_coordinates  u_pixel_path.u_splat
    -8.6      5        169      u_pixel_path.u_slice        u_pixel_path.u_slice
    4.0       0        33       u_frame_control             u_pixel_path.u_coordinates

The worst path runs through the full-adder tree of the spatial weight
product `ax * ay * 7282` in the splat unit (`area_s3` to `spatial_s4`).
The clock tree and hold repair are not in this run.

4. Floorplan
============

The outline came from an earlier, smaller netlist (7,066 um2 of cells with
scan), so the starting utilization of this netlist is 55.19% and the
floorplan check fails its 54% +-1 window. Every other floorplan check
passed: aspect 2.00:1, macro orientation, keep-outs, pin edges, the pin
order, sixteen chains of 629 to 630 flops, and signal layers M2 to M7. The
outline is sized again from the netlist at RTL freeze.

The placed netlist was proved equal to the RTL with scan held off.
