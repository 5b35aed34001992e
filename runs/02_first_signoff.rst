.. ===========================================================================
.. 02_first_signoff.rst   First routed layout and whole sign-off run
.. ===========================================================================

=========================================
Run 2: first routed layout and sign-off
=========================================

1. Layout
=========

The run took the RTL-freeze netlist through the clock tree, global and
detailed routing, fill and GDS with `make layout` on commit 39db5fd, after
the outline had been sized again for the frozen netlist (core 239.166 x
119.610 um, 53.91% starting utilization). The whole flow from synthesis to
GDS takes about two minutes on eight threads.

The flow's own figures after extraction are given in the following table,
in ps.

=============  ==========  ==========  ==========  ==========
Stage          Slow setup  Slow hold   Fast setup  Fast hold
=============  ==========  ==========  ==========  ==========
Routed         +26.1       +7.8        +307.0      +2.1
=============  ==========  ==========  ==========  ==========

Global routing ended with no overflow after its extra iterations (the first
pass overflowed 1,778 tracks), and detailed routing with no router marker.
The routed block holds 60,301 standard cells in 8,503 um2, with 794 hold
buffers (0.74% of cell area) and 6.3% SLVT cells.

An earlier layout on the old outline had shown 1,414 router markers, all
at the M5 pin columns of the register files, where vias dropped onto the
pins broke end-of-line rules. Thin M5 obstructions over those columns in
the global-route stage cleared them. The same layout failed sign-off's
port-buffer item on 48 ports and its slew limit on the `scan_en` tree
(248 ps at the slow corner), and the clock-tree stage now buffers every
port and builds a four-level `scan_en` tree held from resizing.

2. Sign-off
===========

The whole sign-off ran on this layout (`make signoff`, output in
`build/signoff_full`, figures recorded in `runs/signoff.csv`). It ended
SIGNOFF FAIL with 26 checks passed and two failed::

    FAIL  structure    5 of 6 items passed
          fail drivers: 16 nets with drivers that can fight not listed under
          [[allow]] what = "drivers": scan_out[0], scan_out[10], ... and 11 more
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 6.2357 % (at most 2), 43.6 mV at
          u_pixel_path.u_splat_bank_0.u_ram (6.34, 103.344)
          fail drop/VSS: 3.9266 % (at most 2), 27.5 mV at
          u_pixel_path.u_splat_bank_4.u_ram (6.34, 48.96)

Setup slack was +30.7 ps and hold slack +3.4 ps over both modes and all
three corners. Power on the workload was 87.75 mW at the typical corner.
Every other check passed: bench, coverage, mutants, gate-level runs from
random and all-ones starts, equivalence with the synthesized netlist and
the RTL, crossings, placement, macros, grid, routing, DRC, LVS, corners,
parasitics, clocks, electrical limits, constraints and goals.

3. Causes and fixes
===================

The structure failure came from the scan stitching. It moved each
`scan_out` port to the last flop of its chain and removed the tie cell,
but left the buffer that synthesis had put behind the tie. The netlist
written from the DEF then held a net of the port's name with a driver of
its own. The stitch stage now removes every cell whose outputs are left
unread, back to the tie.

The drop was highest over the west third of the block, where the splat
register files and the accumulate loops sit, and it reached 28 mV even
beside a bump. The cause was the M8 and M9 mesh: 1.6 um straps every
21.6 um give each layer an effective sheet resistance of
0.4 * 21.6 / 1.6 = 5.4 ohm a square, and each bump fed the mesh at one
point. Run 3 puts the straps at a 5.4 um pitch (1.35 ohm a square) and
feeds each bump pad over all straps of its net under it.
