.. ===========================================================================
.. 18_codeclip_signoff.rst   Code-clip revision measured, mapped, laid into
..                           the grade's metal and signed off
.. ===========================================================================

=========================================
Run 18: code-clip revision signed off
=========================================

1. Run
======

Run 18 is the measurement, the metal-only change and the first whole
sign-off of the code-clip revision (specification, section 17). On a
machine with an empty build folder, `make fast THREADS=8` rebuilt the
grade from committed files to run 16's digests (`build/fast/final.odb`
f9b1b36d03a44331, DEF aa7b8c37ff7e7b56, SPEF 28bd07b328762913, netlist
079feed40a9e1ad3), and `make codeclip_synth codeclip THREADS=8` measured
it, mapped the rule and ran stage `19_codeclip_eco` on it in under a
minute. The stage, run twice, gave the same database byte for byte
(`build/codeclip/19_codeclip_eco.odb`, sha256 94a6261bba86af38; DEF
68c299ff469a21e0).

The sign-off run `signoff run signoff/gummite_dde_codeclip.toml --record
-j 8` ran from 16:43 to 17:10 UTC on 2026-12-22 on the layout and
configuration of commit 66b2af7, which the later commits up to this
record leave unchanged. It ended SIGNOFF PASS with 30 checks passed;
antenna, rebuilt and levels had nothing to judge, and record wrote the
revision's 17 figures into `runs/signoff.csv`. A first whole run on the
same layout (`--out build/signoff_codeclip`, 16:17 to 16:42) passed every
check but record, which had no figures yet. A third whole run with the release
bars (`signoff run signoff/gummite_dde_codeclip.toml --release --out
build/signoff_codeclip_release -j 8`, 18:04 to 18:27, at commit 0bd4693 with
the same layout and configuration, and with `signoff/pending` holding the
project's own row for DRC window 23,3 of section 4) ended SIGNOFF PASS with
31 passed, its record check finding all 19 figures equal to the recorded
ones. It is not the release run of release 1.4, which rebuilds all six
configurations from a clean clone. Verdict lines and notes are in
`18_codeclip_signoff_excerpt.txt`, the long steps' times in
`18_codeclip_step_times.txt`, the worst paths in
`18_codeclip_worst_paths.txt`, the transitions of the change's nets in
`18_codeclip_transitions.txt`, the map in `18_codeclip_map.txt`, the mask
list in `18_codeclip_masks.txt` and the DRC windows in
`18_codeclip_drc_windows.txt`. The README's picture (`runs/layout.png`,
`make readme_picture`) is the routed layout of this run, whose change is
too small to see at the die's scale; the change's cells are the 32 spares
listed in the map.

2. Routing of the change
========================

The first three routings of the same edits, made before this run on the
same map, left new vias on V5 and V6 for 11 nets, which the frozen section's
layers key failed: guides on M2 to M5 with the touched nets' wires
removed; the tapped nets' wires kept with M6 and M7 given no capacity; and
guides on M2 to M4 with M5 to M7 closed to the global router. The guide
file of the third shows every new net's guides on M1 to M4, and the
detailed router still placed VIA56 and VIA67 cuts off them, for example
on `codeclip_g07_any_1` at (201.18, 34.26) um, where its 21 um vertical run
found M3 full. Lowering the detailed router's top layer to M5 for the
whole design then gave about 25,000 violations in its first iteration,
because every net with wire above M5 was routed again; it ended with 1,299
violations, and the stage's extraction refused the layout. Holding only the 53 changed nets to M2 to M5 in both routers
(the layout tool's per-net layer range, `tools/layout_hooks.tcl`) routed
them with 0 violations, and the frozen section's layers key passed on V5
to M9 (`signoff run ... --only lock,design,frozen`, 14 of 14 items).

3. Result
=========

The sign-off figures of run 18 beside the grade's of run 16 are given in
the following table.

==============================  ===============================  ===========================
Figure                          Run 18, code-clip                Run 16, grade
==============================  ===============================  ===========================
Setup, `func`, SS / TT / FF     +13.4 / +132.1 / +192.9 ps       +13.4 / +132.0 / +192.2 ps
Hold, SS / TT / FF              +36.2 / +23.1 / +10.2 ps         +36.2 / +23.1 / +10.2 ps
Setup, `shift`, SS              +5.58 ns                         +5.58 ns
Data transition                 79.6 ps worst, none over 90      79.6 ps
Clock pin slew at TT            41.6 ps                          41.6 ps
Static drop, VDD / VSS          0.94% / 1.03%                    0.94% / 1.03%
Workload power at TT            42.07 mW                         42.05 mW
Frame rate, latency             406.40 frames/s, 23 cycles       the same
Cells at synthesis              48,480 (patched RTL)             48,183
Routed wire                     333,222 um                       not compared here
Coverage, lines / branches      99.0% / 97.2%                    99.0% / 97.2%
Mutants, all / control          27 of 30 / 19 of 20              27 of 30 / 19 of 20
Planted faults                  4 of 4 caught                    4 of 4 (the low-power
                                                                 revision's)
==============================  ===============================  ===========================

The frozen section held the revision to the grade's routed DEF: ports,
pins, pin order, outline, clock tree and base layers unchanged, no cell
added, removed, resized or moved, and no change on V5 to M9. The
equivalence checks proved the layout netlist equal to the patched RTL's
synthesis (10,129 registers) and to the RTL, with 817 rtl compare points
on random cycles as in the grade. The stage's own figures were +11.5 ps of
setup at SS and +10.7 ps of hold at FF.

The change's paths, timed on the code-clip database with the stage's
extraction (`make codeclip_measure_after`), have +271.6 ps of setup at SS
(bit 9 to `lanes[32]`) and +87.9 ps of hold at FF (bit 0 to `lanes[16]`).
`18_codeclip_transitions.txt` gives each of the 53 nets before and after:
the worst is 62.4 ps on bit 2's tapped INVx2 net, against 39.2 ps before,
and the map's prediction of 63.0 ps.

4. DRC windows
==============

The change's 53 nets cross 20 of the die's 325 windows of about 10 um
(`make codeclip_drc_windows`, `18_codeclip_drc_windows.txt`). The full run
checked 6 of them. Seed 1 ran with `--only drc --seed 1 --out
build/signoff_drc_1 -j 3` (12 minutes), and seeds 2 to 9 were started the
same way at one thread each; once each draw's 65 window
streams were written, the windows that it reached were read, and the runs
of seeds 1, 4, 5 and 7, which together reached 13 of the other 14, ran to
their end (each passed its drc check, 36 to 37 minutes at one thread). The
runs of seeds 2, 3, 6, 8 and 9 reached no window left and were stopped.
Window 23,3 (x 224.0 to 233.7 um, y 28.6 to 38.1 um), which holds spare
group 12 and is crossed by 11 of the nets, was drawn by none of the 36
draws made (the default and seeds 1 to 35; seeds 10 to 35 were stopped
after their draw), while its neighbours in row 3 were drawn up to 14
times. The sign-off item for that window stays open as a pending item of
the command's draw. The own stand-in (`make codeclip_drc_stand_in`,
`scripts/drc_window_compare.py`) ran the flow's KLayout deck for the kit on
a clip of the window, grown by the windows' 0.6 um halo, from the code-clip
GDS and from the grade's: both clips gave 636 markers, rule by rule the
same counts, which the clipping's cut edges explain in part
(`18_codeclip_drc_stand_in.txt`). It fails a copy of the stream with a
narrow M2 box in the window (`make test_codeclip_drc_windows`). The router
reported 0 violations on the whole design after the change.

5. Own checks and tests
=======================

The following were run on the layout of run 18, each by its make target.

=================================  ==================================================
Check                              Result
=================================  ==================================================
`make codeclip_points`             4 differing compare points against the grade's
                                   final netlist, exactly the data inputs of
                                   `lanes[0]`, `lanes[16]`, `lanes[32]` and
                                   `beat_data[48]`, 0 undecided
                                   (`18_codeclip_points.txt`); the judgement fails
                                   its three doctored sweeps
`make check_spares_codeclip`       514 spares in 42 groups in place, 1,130 inputs
                                   tied, dont_touch on every spare and tie net,
                                   reach 25.24 um; fails a used list without one
                                   AO22
`make codeclip_masks`              M1, V1, M2, V2, M3, V3, M4, V4 and M5 changed,
                                   every other layer and placement equal
                                   (`18_codeclip_masks.txt`); fails a stream with an
                                   M6 box
`make codeclip_transitions`        53 nets, at most 62.4 ps; fails a 60 ps limit
`make own_checks`,                 16 of 16 chains flushed, four-state reset run
`make check_codeclip_targets`      passed, SLVT 14.4%, hold buffers 1.88%, 0 of
                                   73,046 instances moved, flops, clock tree,
                                   macros and pins as in the grade
`make scan_frame` (+code_clip)     seed 1 at 833 ps: 21,248 bits shifted, 0 wrong,
                                   all 1,474,560 workload beats as expected
`make gating_check_codeclip`       12 of 12 runs, both hazard assertions in each
`make test_codes_grade`            the grade's RTL and final netlist fail `codes`,
                                   with messages naming 0x0000 and 0xFFFF
`make handoff_codeclip`,           views built; LEF PIN blocks equal to the
`make handoff_timing_codeclip`     grade's (174); every figure within 1.4 ps of
                                   run 18 (`18_codeclip_handoff_sdc.txt`)
=================================  ==================================================

`make scan_frame` with the code rule also ran with seeds 2, 3 and 4 (each
21,248 bits shifted, 0 wrong, all 1,474,560 beats as expected).

6. The release target's code-clip steps
=======================================

`make signoff_codeclip SIGNOFF_JOBS=8`, the half of the release's third
pair that `make signoff` runs, ran once on this layout at commit 80d6485,
in the working checkout with its build folder (not a clean clone), from
18:43 to 19:41. Every step passed, as its step log gives:

=================================  ===========================================
Step                               Result and wall time
=================================  ===========================================
code-clip sign-off                 SIGNOFF PASS, 31 passed, 29 minutes
step times, own checks             passed, under a minute each
scan frame (seed 1)                passed, 2 minutes
spare cells, gating check,         passed, about a minute together
compare points, codes case on the
grade, mask list
DRC seeds 1, 4, 5 and 7            each passed its drc check, 20 minutes at
                                   eight threads
DRC stand-in, DRC windows          passed: 19 windows by the command's runs,
                                   window 23,3 by the stand-in, 1 minute
=================================  ===========================================

The seeds' draws reached the same windows as in section 4, so a draw
follows its seed. A release pair at seven threads will take somewhat
longer.

Not run in this record: the release run of all six configurations from a
clean clone (release 1.4), and a sign-off or power run at 1.0 GHz (the
1.0 GHz power is scaled, section 17.3 of the specification).
