.. ===========================================================================
.. 03_supply_mesh.rst   Supply mesh and bump feed, second sign-off
.. ===========================================================================

==============================================
Run 3: supply mesh, bump feed and sign-off
==============================================

1. Change
=========

Run 2 failed the drop limit with 6.2% on VDD. The run rebuilt the layout
with the M8 and M9 straps every 5.4 um instead of every 21.6 um, and with
the bumps as a VDD/VSS checkerboard of 16 um pads at 21.6 um along two rows
over the macro band, each pad feeding every M9 strap of its net under it
(commit 1a74dad, `make layout`). The scan stitching also removed the
`scan_out` tie-off logic that had failed the structure check.

2. Drop
=======

A sign-off run of the structure, grid, power and drop checks alone
(output in `build/signoff_ir`) gave the following figures.

=========  ==========================  ==========================
Rail       Run 2                       Run 3
=========  ==========================  ==========================
VDD        6.24%, 43.6 mV              1.92%, 13.4 mV
VSS        3.93%, 27.5 mV              1.54%, 10.8 mV
=========  ==========================  ==========================

The worst points stay at the west register files, `u_splat_bank_4` for
VDD and `u_splat_bank_0` for VSS, at x = 6.34 um. Power on the workload
was 87.69 mW at the typical corner. The margin on VDD is small, and it
rests on the memories' typical-only power views.

3. Sign-off
===========

The whole sign-off then ran on the same layout and ended SIGNOFF FAIL with
27 checks passed and one failed::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.004249 ns (at least 0), scan_in[5] to
          u_tone_builder.write_amount[2]$_DFF_P_/SI; 2 of 21361 endpoints
          miss, by 0.005113 ns in all

Setup slack was +17.9 ps. The structure and drop checks passed.

4. Cause and fix
================

The port budgets count from the register whose clock arrival is nearest
the mean, and the constraints pick that register when they are read. The
flow read them before the extracted wiring was loaded, with both corners
in one session, and took a register that arrives 137.4 ps after the clock
edge at the fast corner. Sign-off reads them after extraction at one
corner and takes one that arrives at 118 to 120 ps, so the input delay of
`scan_in[5]` starts about 19 ps earlier there and the hold check into the
scan input of the tone builder's first chain flop misses. A session that
loads the fast corner alone and reads the constraints again over the
extracted wiring shows the same path at -3.0 ps.

A new stage, `11_hold_repair` (named `11_eco` at the time), does exactly
that on the routed database, repairs hold with the usual 5 ps margin,
legalizes only the new buffers and routes the changed nets again. Its figures are in run 4.
