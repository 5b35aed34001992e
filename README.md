# Gummite-DDE

Gummite-DDE is a bilateral-grid detail-enhancement compressor for the
merged HDR frames of a 1920x1536 MWIR thermal camera. It splits each frame
into a base layer and a detail layer on a coarse bilateral grid, compresses
the base through a tone curve built from the grid's histogram, and adds the
cored and amplified detail back. It is one flat ASAP7 hard block,
`gummite_dde`, at 1.0 GHz, with 45,186 standard cells at synthesis (61,539
placed) and twelve SRAM macros, and it streams one pixel per clock on
64-bit AXI4-Stream ports. Six revisions are laid out: the base revision
for engineering samples, the ECO revision for production up to release
1.0.1, the edge-fix revision, which makes flat frames exact at every legal
size by a functional ECO on the routed ECO revision, for production in
release 1.1, and the low-power revision, which has the edge-fix revision's
function with the memory clocks stopped where no access needs them, laid
out afresh from its RTL, for production from release 1.2, and the 1.2 GHz
grade, the low-power revision synthesized and laid out again for an 833 ps
clock in the same slot, for the chip's faster bin, and the code-clip
revision, the grade's RTL changed so that no output pixel is 0x0000 or
0xFFFF and the handshake and error ports are low in every cycle of reset,
laid out afresh to serve both bins from release 1.4.

![Routed layout](runs/layout.png)

The picture shows the routed layout of the code-clip revision, run 20
(layout of commit d4508af, made by `make codeclip` and scaled by `make
readme_picture`), with the supply straps and fill hidden. Its floorplan is the grade's: eight splat register files north-west in two rows around their
accumulate channels, four slice SRAMs north-east, and the stream pins on the
south edge, as in the other revisions, whose floorplan it keeps. The base
layout of run 4 (commit 5323f72) has the same floorplan. The ECO revision
adds 21 small buffers to it and moves no cell, and the edge-fix revision
adds 1,442 cells round the grid finisher.

## Status

The RTL of release 1.0 is frozen at commit 39db5fd with `RANGE_VERTICES` =
8 and an outline of 243.486 x 123.930 um (30,175 um2 die, core 239.166 x
119.610 um). The base and ECO revisions are built from it, the edge-fix
revision from a copy with the patch `designs/gummite_dde_edgefix.patch`,
the low-power revision from a copy with that patch and then
`designs/gummite_dde_lp.patch`, the 1.2 GHz grade from the low-power
revision's RTL with its own constraints patch
(`designs/gummite_dde_fast_constraints.patch`), and the code-clip revision
from a copy with the low-power patch, then `designs/gummite_dde_codeclip.patch`
and `designs/gummite_dde_codeclip_reset.patch`, laid out afresh with the
grade's flow and constraints:

| Revision | Use | Sign-off | Verdict |
|---|---|---|---|
| base | engineering samples | run 5, commit 4f76a67; release runs 8 (40aaf2f), 9 (fb3eadf), 13 (210dc55), 15 (83875f8) and 17 (78c7c8f) | SIGNOFF PASS, 29 passed, in all six |
| ECO | production, releases 1.0 and 1.0.1 | run 7, commit 77395c3; release runs 8 (40aaf2f), 9 (fb3eadf), 13 (210dc55), 15 (83875f8) and 17 (78c7c8f) | SIGNOFF PASS, 29 passed (run 7, figures recorded) and 30 passed (runs 8, 9, 13, 15 and 17) |
| edge-fix | production in release 1.1 | run 11, commit 73753d7, figures recorded; tests extended in run 12; release runs 13 (210dc55), 15 (83875f8) and 17 (78c7c8f) | SIGNOFF PASS, 29 passed (run 11, figures recorded) and 30 passed (runs 13, 15 and 17) |
| low-power | production from release 1.2, the 1.0 GHz bin | run 14, commit ef8ee42 (faults check with the gating check of 2b85e16), figures recorded; release runs 15 (83875f8) and 17 (78c7c8f) | SIGNOFF PASS, 30 passed (run 14, figures recorded) and 31 passed (runs 15 and 17) |
| 1.2 GHz grade | the 1.2 GHz bin from release 1.3 | run 16, layout and configuration of commit df17e8f, figures recorded; release run 17 (78c7c8f) | SIGNOFF PASS, 30 passed (run 16, figures recorded) and 31 passed (run 17) |
| code-clip | both bins from release 1.4 (not yet released) | run 20, layout and configuration of commit d4508af, figures recorded | SIGNOFF PASS, 30 passed (run 20, figures recorded); every clock pin within the SDC's clock-path limit (`make clock_slew`, run 20) |

Releases are named by their commit, as given in the following table.

| Release | Commit | Run | Contents | Result |
|---|---|---|---|---|
| 1.0 | 40aaf2f | 8 | base and ECO revisions | SIGNOFF PASS on both with the release bars, own checks passed, on the machine that built it |
| 1.0.1 | fb3eadf | 9 | sign-off configurations of 1.0 with patience 3; design, databases and every figure as in 1.0 | SIGNOFF PASS on both with the release bars from a clean clone, own checks passed, every simulation run within 26% of its time-out (`runs/09_release_1_0_1.rst`) |
| 1.1 | 210dc55 | 13 | base, ECO and edge-fix revisions, the edge-fix revision for production; base and ECO databases as in 1.0 | SIGNOFF PASS on all three with the release bars from a clean clone (29, 30 and 30 passed), own checks passed, 128 differing compare points all in the changed cone, every simulation run within 26% of its time-out (`runs/13_release_1_1.rst`) |
| 1.2 | 83875f8 | 15 | base, ECO, edge-fix and low-power revisions, the low-power revision for production; base, ECO and edge-fix databases as in 1.1 | SIGNOFF PASS on all four with the release bars from a clean clone (29, 30, 30 and 31 passed), own checks passed, the gating check's 11 runs and the low-power RTL sweep passed, every simulation run within 23% of its time-out (`runs/15_release_1_2.rst`) |
| 1.3 | 78c7c8f | 17 | base, ECO, edge-fix, low-power and 1.2 GHz grade revisions, the grade for the 1.2 GHz bin and the low-power revision for the 1.0 GHz bin; the other four databases as in 1.2 | SIGNOFF PASS on all five with the release bars from a clean clone (29, 30, 30, 31 and 31 passed), two sign-offs side by side, in 200 minutes; own checks passed, the gating checks' 11 runs, the grade's scan frame and spare cells, the RTL sweeps and the edge-fix compare points passed, every simulation run within 24% of its time-out (`runs/17_release_1_3.rst`) |

Run 8 cloned 40aaf2f into a fresh folder with no build folder and ran
`make signoff SIGNOFF_FLAGS=--release`: it rebuilt both revisions byte for
byte (the GDS files apart from their time stamps), both configurations
ended SIGNOFF PASS with the release bars, and every own check passed
(`runs/08_release.rst`). The same command from a clean clone on another
machine of the same kind did not reproduce that verdict. Every figure that
was measured equalled these, but the workload's activity run on the final
netlist had no verdict within its 40-minute time-out, so power, ir and
record failed on both configurations. Here that run took 26.1 minutes
(base) and 21.8 minutes (ECO), so release 1.0 rested on a margin that a
slower machine takes away.

Release 1.0.1 changes the sign-off configurations only: `patience = 3`
multiplies every time-out of the command by three, which gives the
activity run 120 minutes and the gate-level workload runs 60 (they took up
to 12.9 of their 20 here). The design, the databases and every other
figure are those of 1.0. `make signoff` now also writes the duration of
every long simulation step against its time-out (`scripts/step_times.py`),
and fails when a step has less than twice its time in hand. Run 9 rebuilt
both revisions byte for byte from a clean clone of fb3eadf and signed them
off with the release bars; its base activity run took 31.4 minutes on a
loaded machine, 79% of release 1.0's time-out and 26% of release 1.0.1's.

Release 1.1 adds the edge-fix revision and changes nothing in the other
two. Run 13 cloned 210dc55 into a fresh folder with no build folder and
ran `make signoff SIGNOFF_FLAGS=--release` from 10:25 to 12:54: it rebuilt
all three revisions, whose databases have the sha256 digests recorded in
runs 5, 6 and 11, and all three configurations ended SIGNOFF PASS with the
release bars, their record checks finding every figure equal to the
recorded one. Every own check passed, and the equivalence sweep found the
128 compare points that differ between the ECO and edge-fix netlists, all
of them in the changed cone. The longest simulation run used 26% of its
time-out.

The edge-fix revision makes a flat frame exact at every legal size
(specification, section 4.3.1). In release 1.0 a flat frame whose width or
height is not a multiple of 96 shows detail near that edge: the bench run
`flatedge` fails on the release 1.0 RTL with an output 2,161 counts off its
curve value at 8x2 (low 60,000, span 5,000, value 0, column 7 line 1), and
over 8,977 sizes the model finds a base up to 148 counts off (16x2, value
65,535 above a range of span 1). The fix is a patch of the grid finisher,
laid into the routed ECO database as a functional ECO (specification,
section 14): 802 cells copied from the patched RTL's synthesis, one
removed, two repair and route rounds, no flip-flop, clock tree cell, macro
or pin changed, and 82 cells moved (0.13%). The routed netlist is proved
equal to that synthesis, and an equivalence sweep against the ECO revision
finds exactly the 128 blur word registers' inputs differing. At widths and
heights that are multiples of 96, 1920x1536 among them, its output equals
release 1.0's for every input.

The low-power revision stops each memory clock in the cycles that need no
edge (specification, section 15): a register file's read clock runs for
reads that the accumulate loop uses and its write clock for writes that no
later write replaces, and a slice SRAM's clock runs for writes and for
reads of a word other than the one that it holds. The memories then see
1.30% of their clock edges on the workload, and the workload's power falls
from 87.73 mW to 34.93 mW at TT (run 14), 0.9% over the 34.6 mW expected
from the edge count before the layout. It was laid out afresh from its own
synthesis, with a clock tree of LVT buffers and clock gates alone, and the
ECO revision's repair stages on the routed database. A bench top of the
project's own checks every memory read that the design uses against a
shadow of the memories on the ungated clock (`make gating_check`), and an
equivalence sweep of its RTL against the edge-fix revision's finds only the
20 memory clock pins differing (`make lp_points`). Release 1.2 (commit
83875f8, run 15) rebuilt all four revisions from a clean clone, the first
three with the sha256 digests of runs 5, 6 and 11 and the low-power one with
that of run 14, and signed them off with the release bars.

The 1.2 GHz grade runs the low-power revision's RTL at 833 ps
(specification, section 16). Measured first at placement, the low-power
RTL synthesized for 833 ps failed in five path families, by 104 ps at the
scan chain ends and by 7 to 16 ps in four logic families, while the range
product and the accumulate loops that the plan feared passed; the flow's
own repair after the clock tree closed them all, with no RTL change and
the released memory clock taps, which the grade's loop endpoints were
checked against. The layout carries 42 groups of spare cells for a later
change in metal alone. Run 16 signed it off (SIGNOFF PASS, 30 passed) with
+13.4 ps of setup at SS, +10.2 ps of hold at FF, 406.40 frames/s and
42.05 mW on the workload. Release 1.3 (commit 78c7c8f, run 17) rebuilt
all five revisions from a clean clone, each database with the sha256
digest of its earlier run, and signed them off with the release bars, two
sign-offs side by side at seven threads each, in 200 minutes; the grade
serves the 1.2 GHz bin and the low-power revision the 1.0 GHz bin.

The code-clip revision keeps the output codes 0x0000 and 0xFFFF free for
the chip's timing reference codes: such a pixel leaves with bit 0 flipped,
and every other pixel as before (specification, section 17; interface,
section 3.3). It also holds `s_axis_tready`, `m_axis_tvalid` and
`frame_error` low in every cycle of the synchronized reset (interface,
sections 6 and 8). In the earlier revisions those port registers take the
reset one edge after it rises, so in its first cycle a beat could still
transfer and be lost. Both changes are combinational patches of the grade's
RTL: the code rule between the enhance's output pixel register and the
stream output's bit 0 registers, and an AND of each of the three ports
with the complement of the synchronized reset. Clearing the port registers
from the synchronizer's first stage instead keeps the ports register-driven
but fails the sign-off command's crossings check, and a gate made in metal
alone on the earlier layout missed setup at the ports by 222 ps, so the
revision is laid out afresh with the grade's flow, settings, constraints
and spare cells, in the grade's outline and pins, plus one stage of its
own that gives the memory clock buffers of a long tree net a copy of the
net's driver beside it. Run 20 signed it off (SIGNOFF PASS, 30 passed)
with +10.1 ps of setup at SS, +8.7 ps of hold at FF, 406.40 frames/s and
42.01 mW on the workload, and every clock pin is within the SDC's 80 ps
clock-path limit in both modes at SS, TT and FF (worst 66.6 ps at SS,
`make clock_slew`); an RTL sweep against the grade finds only the four bit
0 registers and the three gated ports differing. Release 1.4, in which it serves both bins, has not been run.

The revision's first layout, the code rule laid into the grade's routed
database in the metal layers alone with 32 spare cells (run 18), is
superseded. Its scripts stay in the tree outside the build and CI, and run
at commit d131be4 (`make codeclip` there): `scripts/codeclip_measure.tcl`,
`scripts/codeclip_map.py`, `flow/codeclip_eco.tcl` with
`tools/layout_hooks.tcl`, `scripts/codeclip_transitions.tcl` and `.py`,
`scripts/drc_windows.py`, `scripts/drc_window_compare.py`, the `--used`
list of `scripts/check_spares.py` and the `--allowed` mask list of
`scripts/compare_gds.py`.

The ECO revision holds data transitions to 90 ps and hold to a 10 ps
uncertainty on the routed base database. Its first whole run (run 6)
passed every check but the record, which had no ECO figures yet, and run 7
recorded them (the record check is then not applicable, so 29 checks
pass). The sign-off command's SIGNOFF PASS is the only verdict that counts
as signed off.

## Targets and results

Each figure names the run that measured it; the runs and their commits are
in `runs/README.rst`. Base figures are from run 5 (commit 4f76a67), ECO
figures from run 7 (commit 77395c3), edge-fix figures from run 11
(commit 73753d7), low-power figures from run 14 (layout of commit
ef8ee42), the grade's from run 16 (layout of commit df17e8f) and the
code-clip revision's from run 20 (layout of commit d4508af), unless the row
says otherwise. The clock-path transitions of every revision are from
`make clock_slew` on the layouts of those runs, rebuilt to their digests
beside run 20. The release runs 8 (commit
40aaf2f) and 9 (commit fb3eadf) compared all their figures with the base
and ECO ones, release run 13 (commit 210dc55) with those of all three
revisions, release run 15 (commit 83875f8) with those of all four, and
release run 17 (commit 78c7c8f) with those of all five, and found them
equal.

| Target | Specification | Base (run 5) | ECO (run 7) | Edge-fix (run 11) | Low-power (run 14) | Grade (run 16) | Code-clip (run 20) | State |
|---|---|---|---|---|---|---|---|---|
| Setup | `clk_core` 1.0 GHz (grade 1.2 GHz) at SS, 5% OCV, 30 ps uncertainty, modes `func` and `shift` | +17.9 ps worst over both modes and SS, TT, FF | +17.9 ps | +23.3 ps (TT +231.2, FF +322.7) | +25.3 ps (TT +211.5, FF +310.8) | +13.4 ps at 833 ps (TT +132.0, FF +192.2) | +10.1 ps at 833 ps (TT +133.5, FF +193.3); the gated ports within the worst output slack of +65.5 ps | met |
| Hold | every corner; uncertainty 5 ps (base), 10 ps (ECO) | +13.1 ps at FF | +8.1 ps at FF | +7.6 ps at FF | +10.2 ps at FF (SS +38.8, TT +23.4) | +10.2 ps at FF (SS +36.2, TT +23.1) | +8.7 ps at FF (SS +37.5, TT +20.9) | met |
| Scan shift | `scan_clk` 100 MHz | +5.52 ns setup slack | +5.52 ns | +5.52 ns | +5.46 ns | +5.58 ns | +5.58 ns | met |
| Port budgets | input 400 ps, output 450 ps, BUFx4 driver, 10 fF | sdc check passed; port skew 10.7 ps | same | sdc check passed; port skew 10.4 ps | sdc check passed; port skew 21.1 ps | sdc check passed, budgets kept in ps; port skew 19.2 ps | sdc check passed; port skew 7.7 ps | met |
| Throughput | at least 240 frames/s (grade 400 at 833 ps) | 338.53 frames/s (bench `workload`) | 338.53 | 338.53 | 338.53 | 406.40 frames/s at 833 ps, against at least 400 | 406.40 frames/s at 833 ps | met |
| Latency | at most 24 cycles | 23 cycles | 23 | 23 | 23 | 23 | 23 | met |
| Outline | about 2:1 at 54% starting utilization, fixed at RTL freeze | die 30,175 um2 (goal passed), core 2.00:1, 53.91% | same | same | same (frozen check against the edge-fix layout) | same (frozen check against the low-power layout) | same (frozen check against the grade) | met |
| Pins | streams south, clock, reset and scan west | 172 ports in the pin order file's order | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check against the edge-fix layout) | unchanged (frozen check against the low-power layout) | unchanged (frozen check against the grade) | met |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, mesh on M8 and M9 | same | same | same | same | signals M2 to M7, mesh on M8 and M9; laid out afresh, every mask its own | met |
| Static drop | at most 2% a rail | VDD 1.92%, VSS 1.54% (estimate) | 1.92%, 1.54% | 1.92%, 1.54% | 0.67%, 0.66% | 0.94%, 1.03% (memories at 2.4 and 1.44 mW) | 0.79%, 0.79% | met |
| Workload power | at most 50 mW at TT (low-power revision and grade) | 87.70 mW (estimate) | 87.70 mW | 87.73 mW | 34.93 mW (goal passed; 34.6 expected) | 42.05 mW at 1.2 GHz (goal passed) | 42.01 mW at 1.2 GHz (goal passed); 35.3 mW at 1.0 GHz scaled, not run | met |
| SLVT share | at most 28% of cells | 7.0% | 7.0% | 7.4% | 3.6% | 14.4% | 11.9% | met |
| Data transition | 120 ps (base), 90 ps (ECO) | worst 95.5 ps at SS | worst 79.9 ps at SS, none over 90 | worst 77.9 ps at SS, none over 90 | worst 78.2 ps at SS, none over 90 | worst 79.6 ps at SS, none over 90 | worst 80.4 ps at SS, none over 90 | met |
| Clock transition | 80 ps on every clock pin (`set_max_transition -clock_path`) | worst clock pin 71.8 ps at SS, none over 80 in either mode at SS, TT and FF (`make clock_slew`); clock pin slew 42.1 ps at TT | worst 71.8 ps at SS, none over 80; clock pin slew 42.1 ps at TT | worst 71.7 ps at SS, none over 80; clock pin slew 42.1 ps at TT | worst 63.7 ps at SS, none over 80; clock pin slew 41.9 ps at TT | worst 76.9 ps at SS, none over 80; clock pin slew 41.6 ps at TT | worst 66.6 ps at SS, none over 80; clock pin slew 39.8 ps at TT; register skew 21.6 ps at SS | met |
| Hold buffers | under 10% of cell area (ECO) | 1.64% | 1.64% (1,846 cells) | 1.61% (1,846 cells) | 1.97% (2,407 cells) | 1.88% (2,288 cells) | 2.29% (2,832 cells) | met |
| Instances moved | at most 3% (ECO) | n/a | 0 of 61,551 (`cells_moved` 0) | 82 of 61,572 (`cells_moved` 82, own count 82) | n/a (laid out afresh) | n/a (laid out afresh) | n/a (laid out afresh) | met |
| Frozen design | clock tree, flops, macros, pins, outline, logic (ECO) | n/a | frozen check: no change; proved equal to the base netlist | frozen check passed on ports, clock tree, pins, pin order and outline; flops and macros unchanged (own check); proved equal to the patched RTL's synthesis | frozen check passed on ports, pins, pin order and outline; clock tree, logic and placement built afresh | frozen check passed on ports, pins, pin order and outline against the low-power layout; 42 spare cell groups, every cell within 25.24 um of one | frozen check passed on ports, pins, pin order and outline against the grade; 42 spare cell groups, every cell within 25.27 um of one | met |
| Size | about 50,000 cells, 6 to 8 range vertices | 45,186 at synthesis with 8 range vertices | +21 cells | 45,832 at synthesis; +1,441 cells on the ECO layout | 46,913 at synthesis (69,011 placed) | 48,183 at synthesis (73,034 placed) | 48,088 at synthesis of the patched RTL (72,675 placed) | noted |
| Function | bench, 90% lines and branches, mutant bars | lines 99.0%, branches 97.1%, mutants 29/30 and 18/20 | same RTL | lines 99.0%, branches 97.2%, mutants 29/30 and 18/20 (run 12, after run 11 left one new survivor at 28/30) | lines 99.0%, branches 97.2%, mutants 27/30 and 19/20; gating check 11 of 11 runs | lines 99.0%, branches 97.2%, mutants 27/30 and 19/20 on the same RTL at 833 ps; gating check 11 of 11 runs | lines 99.0%, branches 97.2%, mutants 27/30 and 19/20; 4 planted faults of the code rule caught; `codes` and the reset entry sequence fail on the grade; gating check 12 of 12 runs | met |
| Gate level | every run on both netlists, random and all-ones starts | 20 of 20 | 20 of 20 | 22 of 22, with `flatedge` (runs 11 and 12) | 22 of 22 | 22 of 22 at 833 ps; scan shift and frame run passed | 24 of 24 with `codes` and the reset entry sequence at 833 ps; scan frame runs with seeds 1 to 4 passed | met |
| Equivalence | final netlist against its reference and the RTL | both passed, scan held off | both passed | both passed; 810 rtl points on random cycles | both passed; 804 rtl points on random cycles; RTL sweep against the edge-fix revision: only the 20 memory clock pins differ | both passed; 811 rtl points on random cycles; RTL sweep against the low-power revision: every point equal | both passed; 813 rtl points on random cycles; RTL sweep against the grade: exactly the 4 bit 0 registers and the 3 gated ports differ | met |
| DRC, LVS | no class of error beyond a stock block's | passed (DRC on 65 of 325 windows, as the command samples) | passed | passed | passed | passed | passed (DRC on 65 of 325 windows) | met |
| Own checks | scan flush, four-state reset run, target figures | 16 of 16 chains, no unknown control output, targets passed (run 5 layout) | 16 of 16 chains, no unknown control output, targets passed: 0 moved, flops, clock tree, macros and pins as in the base (run 6 layout) | 16 of 16 chains, no unknown control output, targets passed with the allowed-change list (run 11 layout) | 16 of 16 chains, no unknown control output, targets passed (run 14 layout) | 16 of 16 chains, no unknown control output, targets passed, spare cells in place (run 16 layout) | 16 of 16 chains, no unknown control output, targets passed, spare cells in place (run 20 layout) | met |

## Open items

No check of the sign-off command fails in any revision, and
`signoff/pending` holds no row. The following are open, estimated or weak,
and are listed so that they are not taken as closed.

| Item | State |
|---|---|
| Release 1.4 | not run. The code-clip revision is signed off (run 20), and release 1.4, one `make signoff SIGNOFF_FLAGS=--release` of all six configurations from a clean clone started by `scripts/launch_signoff.sh`, which records make's exit status, is still to run. Until then the low-power revision serves the 1.0 GHz bin and the grade the 1.2 GHz bin, as in release 1.3. No `--release` run of the code-clip configuration was made on the layout of run 20 |
| Code-clip power at 1.0 GHz | 35.3 mW at TT is scaled from run 20's 42.01 mW at 833 ps (dynamic power times 0.833, leakage of 1.64 mW kept), not measured by a run at 1.0 GHz |
| Code-clip ports in reset | `s_axis_tready`, `m_axis_tvalid` and `frame_error` are each a register ANDed with the complement of the synchronized reset, so they are no longer driven by a register alone, and where the register and the reset switch at the first edge of the reset a port can pulse within that cycle; it is low at every rising edge. Clearing the registers from the synchronizer's first stage would avoid both, but fails the crossings check (design review, row 33). The reset entry sequence was run on the code-clip revision and the grade; the base, ECO, edge-fix and low-power revisions have the grade's port registers and were not run with it |
| Code-clip margins | the layout of run 20 has +8.7 ps of hold at FF and +10.1 ps of setup at SS (grade +10.2 and +13.4) |
| Clock-path transition check | both SDCs hold clock pins to 80 ps with `set_max_transition -clock_path`, but the sign-off command's electrical check here judges clock pins against the design-wide limit alone (90 ps, 120 ps in the base revision; its max_slew report gives 0.09 ns as the limit at a clock buffer's input), so it passed run 19's layout with two clock pins over 80 ps. `make clock_slew` stands in for that part of the check: it is not run by the sign-off command, runs among the code-clip revision's own steps in `make signoff`, and was run by hand on the other five revisions' layouts for run 20 (`runs/20_clock_slew.txt`); `make test_clock_slew` shows it failing on a lowered limit and on an SDC without one |
| CI of the frozen revisions | CI runs a revision's bench, coverage and mutants only when an input file or the version of the sign-off command, Poppy or Verilator differs from `tests/frozen_runs.txt`; a change of another tool or library that the command uses without a file of the project is not seen, and the record must be written again (`make ci_mutants frozen_record`) after any change of those inputs |
| Memory views | the two memories have typical-only views, so every path through them, the power (87.7 mW in the released revisions, 73.1 mW of it in the memories; 34.9 mW in the low-power revision, 19.9 mW of it in the memories) and the drop are estimates; the memory power is each view's own plus the specification's per-macro figure, which alone adds 0.32 points of the VDD drop (specification, section 11.1) |
| Drop share | the layout tool's own drop analysis reproduces sign-off's VDD drop but reads VSS 0.30 points higher, so its VSS split is its own estimate |
| Surviving mutants | three mutants that no port can show survive; the reasons are in the test plan, section 5. In the low-power revision two of them and two in the gating survive the locked testbench; the gating check catches the two in the gating (test plan, section 6) |
| RTL proof | 814 of 32,012 compare points (the finisher's blur word) rest on 20,000 random cycles, not a proof |
| DRC | the command ran the kit's deck on 65 of the die's 325 windows, as it samples a large die |
| Memory clock lead | the planned 40 ps early memory clock is not reached (57 ps early to 17 ps late at SS); setup and hold are met without it (specification, section 9.3) |
| Clock skew | register skew is 35.7 ps at SS against the tree builder's 30 ps target, and 43% of the leaf clock wiring lies on M2 and M3 although clocks are given M4 to M7 |
| Clock threshold voltages | in the base, ECO and edge-fix revisions the tree mixes 138 LVT, 130 SLVT and 17 RVT buffers with RVT clock gates, so its branches do not scale alike from SS to FF: the earliest register arrival falls by a factor of 1.60 and the latest by 1.50, skew falls only from 35.7 to 31.8 ps, and memory clock leads move by up to 21 ps. The low-power revision builds it from LVT buffers and LVT clock gates alone: the factors are then 1.65 and 1.58, skew falls from 40.1 to 31.2 ps, and the leads move by up to 28 ps, so the wires still keep the branches from scaling alike; its tree is 36 ps slower at SS and its register skew is further over the 30 ps target (specification, section 15.3) |
| Low-power gating proof | the equivalence sweep against the edge-fix revision ties the new clock gates' outputs low, because the checker only simulates with unpaired registers, so the gate enables and held-word registers are checked by the gating check's simulation, not proved; the sweep compares memory pins, not memory contents |
| Low-power hazards | an update followed by a finisher read or clear of the same word, and a slice reread after a reset, cannot occur (specification, section 15.1); the gating check asserts both in every run, of the low-power revision and of the grade, and each assertion, the clear half of the first included, was seen failing on a doctored RTL copy; since the clear sweep comes at least two cycles after the last update, the clear half's copy turns every finisher read into a clear. Scan shift is exercised only on the final netlists by `make scan_frame`, with seeds 1 to 4, without timing and without capture; a held word or a pending write that a reset fails to clear cannot show there, because the splat clear and the first frame's writes overwrite both. That a memory keeps its read data while its clock is stopped rests on the simulation models, since the Liberty views state no function. The locked workload's line checksums alone pass the planted held-word fault, because the wrong word lands on a corner of zero weight |
| Low-power registers | five groups of enable registers (1,354 flip-flops, 1.62 mW) are clocked while they hold and are not gated, because a new clock gate would leave its registers unproved in the equivalence sweep; the power goal is met without them (specification, section 15.5) |
| Low-power memory clock lead | the memories' gates hang on taps chosen for a 40 ps lead, which is reached by none: 67.5 ps early to 42.0 ps late at SS (specification, section 15.3) |
| Setup margin | +17.9 ps in the base and ECO revisions, set by the depth of the one-cycle range coordinate multiply; the ECO could not widen it with the flops and clock tree frozen; the edge-fix revision's repairs took it to +23.3 ps |
| Flat-field exactness | fixed in the edge-fix revision only. In the base and ECO revisions a flat frame whose width or height is not a multiple of 96 shows detail near that edge: 2,161 counts off the curve value at 8x2 in the bench (`make test_flatedge_release`), a base up to 148 counts off over 8,977 sizes (`make sweep_flat`); the figure of 11 counts given before held only for values inside the range. At 1920x1536 the field is exact in every revision |
| Edge-fix tests | run 11 left one mutant of the new fill alive (the range neighbour above, at range 2); the `flatedge` case was extended with last rows empty at every range index, and run 12 repeated bench, coverage, mutants and gate-level runs on it and caught it. Run 11's other checks were not repeated on the extended case, which changes no RTL, netlist or layout |
| Edge-fix proof | 810 of 32,012 rtl compare points rest on random cycles, as in release 1.0; the cone was found by structure and by values over random patterns, which the equivalence proof of the routed netlist then decided; the range step reads the window's left flags again at the last column, shown by bench and gate-level runs, not proved |
| Edge-fix layout | the repairs see no wiring on nets that they or the patch make, so both aim 20 ps and 20% further from the limits and run twice; their legalisation moved 82 cells of the ECO revision (0.13%), none of them a flip-flop, clock tree cell or macro |
| Grade clock tree | the grade keeps the low-power revision's LVT tree and memory taps: register skew 34.8 ps at SS against the tree builder's 30 ps target, memory leads from 32.9 ps late to 67.0 ps early at SS, inside every loop endpoint's window (specification, section 16.4); the code-clip revision's own tree has 21.6 ps of register skew at SS (run 20) |
| Spare cells | the 42 spare groups of the grade and of the code-clip revision hold no flip-flop, so a later metal-only change can add no state; a change that needs more than one group's twelve logic cells takes cells from neighbouring groups, which can lie 50 um and more away (specification, section 16.5) |
| Write mask | the register file's mask is tied to all ones, taken as active high; the kit's views do not state its polarity |
| Hand-off shift timing | the kit's clock gate Liberty stops OpenSTA from timing mode `shift` with `scan_en` at 1; the hand-off check reads a corrected copy (integration notes, section 6) |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | arithmetic, memories, pipeline, clocks and clock tree, floorplan and its sizes, power grid, ECO revision, edge-fix revision, low-power revision, 1.2 GHz grade, code-clip revision |
| `doc/interface.rst` | ports, registers, stream rules and the output code range, reset, errors, revisions |
| `doc/verification.rst` | test plan, case files, workload scene, the output code rule, surviving mutants, the low-power revision's gating check, own checks on the layout netlist |
| `doc/design_review.rst` | faults found in the plan and their fixes |
| `doc/integration.rst` | revisions, pins, budgets, insertion delay, test, supplies and hand-off views |
| `runs/README.rst` | table of layout and sign-off runs, with a record of each |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building

The project needs the machine's `signoff` command, which is the sign-off of
record (only its SIGNOFF PASS counts as signed off), the four team tools
that `tools/README.rst` names, OpenROAD, OpenSTA and KLayout for pictures,
hand-off extraction and timing and the GDS, the ASAP7 platform under
`$FLOW_HOME`, Verilator, and Python 3 with NumPy.

| Command | Result |
|---|---|
| `make ci` | the test command, run by `.ci/run` (7.7 minutes in a fresh clone of commit e60f2ff with an empty HOME, in which `tests/frozen_runs.txt` matched every input and left the four bench and mutant runs out; with all four due after the testbench changed, `make ci_mutants` ran them side by side at three threads each in about 11 minutes in this build, 04:22 to 04:33 on 2026-12-23): model self-checks of all three model revisions, the bench with coverage and mutants of release 1.0, of the edge-fix, low-power and code-clip revisions where their inputs changed since the record, the record's test, the flat edge run failing on release 1.0, the gating checks of the low-power and code-clip RTL and the hazard assertions' bad inputs, the grade's RTL checks where its RTL differs from the low-power revision's, the RTL sweep against the edge-fix revision and its bad inputs, flow through detailed placement, proof of the placed netlist, early constraint check, floorplan check, own checks and their bad inputs |
| `make synth`, `make place` | synthesis; layout through detailed placement |
| `make layout` | the base revision: clock tree, routing, hold repair, fill, GDS and the routed picture |
| `make eco` | the ECO revision on the routed base: repair, routing, GDS |
| `make edgefix` | the edge-fix revision on the routed ECO revision: patched RTL, its synthesis, the cone, the ECO stages, GDS |
| `make edgefix_points`, `make check_edgefix_targets` | the compare points that differ from the ECO revision, against the cone; the own target check with the allowed-change list |
| `make lp`, `make lp_clock_report` | the low-power revision from its patched RTL: synthesis, the base stages, the ECO repair and routing stages, GDS and the routed picture; its clock structure record |
| `make gating_check`, `make lp_points`, `make memory_clock_power` | the low-power gating check on every bench run; the RTL sweep against the edge-fix revision; the expected memory power from the gating check's edge counts |
| `make fast`, `make fast_clock_report`, `make fast_worst_paths` | the 1.2 GHz grade: its constraints, synthesis for 833 ps, the base stages with spare cells, the ECO repair and routing stages, GDS and the routed picture; its clock structure and worst-path records |
| `make gating_check_fast`, `make fast_points`, `make check_spares` | the gating check on the grade's RTL; the RTL sweep against the low-power revision; the spare cells of a routed DEF and their dont_touch flags in its database against their list |
| `make codeclip`, `make codeclip_points`, `make codeclip_clock_report`, `make codeclip_worst_paths`, `make test_codes_grade`, `make test_reset_entry_grade` | the code-clip revision: patched RTL, its synthesis, the grade's stages with spare cells, the ECO repair and routing stages and the clock split stage, GDS and picture; the RTL sweep against the grade (`test_codeclip_points` shows its judgement failing on an output off the list and on an undecided point), the clock structure and worst-path records, and the `codes` case and the reset entry sequence failing on the grade's RTL and final netlist |
| `make clock_slew`, `make test_clock_slew` | every clock pin's slew against the SDC's clock-path limit in both modes at SS, TT and FF, on the hand-off extraction of a revision's routed layout (`CLOCK_SLEW_REVISION=codeclip` by default, or `base`, `eco`, `edgefix`, `lp`, `fast`); the check failing on a lowered limit and on an SDC without one |
| `make ci_mutants`, `make frozen_record` | the bench, coverage and mutants of the revisions whose inputs differ from `tests/frozen_runs.txt`; the record written again from this checkout's passing runs |
| `make path_families` | the worst path of each path family, split into memory access, clock-to-output, cells, wires, skew and setup, at placement or on a routed layout |
| `make scan_frame` | random data shifted through every chain of a final netlist, a reset and a checked testbench run |
| `make sweep_flat` | flat frames over 8,977 sizes in both model revisions (about 15 minutes) |
| `make signoff` | all six revisions from committed files, the sign-off command on each configuration (two at a time at seven threads each, the short one starting 18 minutes after the long one to keep their memory peaks apart: the grade beside the base, the low-power revision beside the ECO revision, the code-clip revision beside the edge-fix revision), the code-clip revision's own steps (compare points, spares, clock-path transitions, codes case and reset entry sequence on the grade), the long steps' times against their time-outs, the own checks on each layout, the edge-fix compare points, the scan frame runs, the gating checks, the spare cells and the RTL sweeps; each step's wall time goes to its log; fails on any failure (`SIGNOFF_FLAGS=--release` for a release; 200 minutes for release 1.3, run 17) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and self-contained SDC of all six revisions, and their LEF pins compared with the base's |
| `make clock_report`, `make worst_paths`, `make channel_usage`, `make drop_share` | the measurement records in `runs/` |
| `make cases` | regenerates `tests/cases/`, `tests/cases_edgefix/` and `tests/cases_codeclip/` from the reference model |

`build/` is the build folder and may be a link to a cache folder. Every
stage keeps a database there and is redone only when its inputs' content
changes.
