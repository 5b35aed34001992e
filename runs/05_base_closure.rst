.. ===========================================================================
.. 05_base_closure.rst   Base revision closure and its sign-off
.. ===========================================================================

==============================================
Run 5: base revision closure and sign-off pass
==============================================

1. Change
=========

Run 5 closes the base revision before the ECO revision takes it as its start
database. It changed no design file and no layout setting. The hold repair
stage after routing was renamed from `11_eco` to `11_hold_repair`, and the
locked limits gained the outline as a goal on `die_area_um2` (30,175.0 to
30,175.5 um2). `make layout` on commit 4f76a67 then gave a `final.odb`,
`final.def`, `final.v`, `final.spef` and `final.gds` that are byte for byte
those of run 4.

2. Sign-off
===========

The whole sign-off ran on this layout (output in `build/signoff_run5`,
verdict lines in `05_signoff_excerpt.txt`) and ended::

    SIGNOFF PASS gummite_dde: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The outline goal passed at 30,175 um2, and the record check compared all
19 figures with `runs/signoff.csv` and passed, since every figure equals
run 4's. The main figures are given in the following table.

=========================  ===========================================
Figure                     Run 5
=========================  ===========================================
Setup slack                +17.9 ps (func, SS)
Hold slack                 +13.1 ps (FF)
Worst data slew            95.5 ps at SS, `u_slice.value_s5[55]` SE pin
Clock pin slew             42.1 ps at TT
Port register skew         8.2 to 10.7 ps
Drop                       1.92% VDD, 1.54% VSS
Power, workload at TT      87.70 mW, 73.09 mW of it in the memories
Die                        30,175 um2
=========================  ===========================================

3. Measurements of the closure
==============================

The following records were made on the same layout by the project's own
scripts. Each generated file names the command that wrote it.

=================================  ==========================================
Record                             Contents
=================================  ==========================================
`05_clock_structure.txt`           tree levels, cells, layers, clock gates,
                                   insertion delay and skew at SS, TT and FF,
                                   memory clock leads, scan enable tree
`05_worst_paths.rst`, `.txt`       five worst setup and hold paths over both
                                   modes and all corners, what limits setup
`05_transition_census.rst`,        data nets by transition band at each
`05_transitions.txt`               corner, the nets over 90 ps and causes
`05_channel_usage.txt`             cells and routing use in the channels,
                                   band, back gaps and halos, density, taps
`05_handoff_sdc.txt`               the self-contained hand-off SDC timed
                                   alone against this sign-off run
`05_drop_share.txt`                memory share of the static drop
=================================  ==========================================

4. Not covered
==============

The drop and the paths through the memories rest on typical-only memory
views. The DRC deck ran on 65 of the die's 325 windows, as the command
samples a large die. The drop share analysis reproduces sign-off's VDD drop
but not its VSS drop (1.84% against 1.54%), so its split of VSS is its own
estimate.
