# Gummite-DDE

Gummite-DDE is a bilateral-grid detail-enhancement compressor for the
merged HDR frames of a 1920x1536 MWIR thermal camera. It splits each frame
into a base layer and a detail layer on a coarse bilateral grid, compresses
the base through a tone curve built from the grid's histogram, and adds the
cored and amplified detail back. It is one flat ASAP7 hard block,
`gummite_dde`, at 1.0 GHz, with 45,186 standard cells at synthesis (61,539
placed) and twelve SRAM macros, and it streams one pixel per clock on
64-bit AXI4-Stream ports.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run 4 (commit 5323f72), with the
supply straps and fill hidden: eight splat register files north-west in two
rows around their accumulate channels, four slice SRAMs north-east, and the
stream pins on the south edge.

## Status

The RTL is frozen at commit 39db5fd with `RANGE_VERTICES` = 8 and an
outline of 243.486 x 123.930 um (30,175 um2 die, core 239.166 x
119.610 um). The base revision is **signed off**: the whole sign-off run 4
on commit 5323f72 ended SIGNOFF PASS, with 28 checks passed and 6 not
applicable (no frozen table, no antenna rules in the kit, no rebuilt
views, no hardened blocks, no listed faults, and the figures recorded
rather than compared). The ECO revision has not been started.

## Targets and results

Each figure names the run that measured it; the runs and their commits are
in `runs/README.rst`.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Setup | `clk_core` 1.0 GHz at SS with 5% OCV and 30 ps uncertainty, modes `func` and `shift` | +17.9 ps worst slack over both modes and SS, TT, FF | 4 | met |
| Hold | at FF and every corner, 5 ps uncertainty | +13.1 ps worst slack | 4 | met |
| Scan shift | `scan_clk` 100 MHz on `clk_core` | +5.52 ns setup slack in `shift` | 4 | met |
| Port budgets | input 400 ps, output 450 ps, BUFx4 driver, 10 fF load | constraint check passed; port skew 10.7 ps | 4 | met |
| Throughput | at least 240 frames/s | 338.53 frames/s (2,953,955 cycles a frame back to back) | 4, bench `workload` | met |
| Latency | at most 24 cycles | 23 cycles | 4, bench `workload` | met |
| Outline | about 2:1 at 54% starting utilization | die 243.486 x 123.930 um, core 2.00:1, 53.91% | floorplan check, run 4 | met |
| Pins | streams on the south edge, clock, reset and scan on the west | 172 ports in the pin order file's order | floorplan and target checks, run 4 | met |
| Layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7, mesh on M8 and M9 | 4 | met |
| Static drop | at most 2% a rail | VDD 1.92%, VSS 1.54% (estimate: memory power from typical views) | 4 | met |
| SLVT share | at most 28% of cells | 7.0% | target check, run 4 | met |
| Transition | 120 ps data, 80 ps clock | electrical check passed; clock pin slew 42 ps at TT | 4 | met |
| Hold buffers | under 10% of cell area (ECO revision) | 1.64% (1,845 cells) | target check, run 4 | met at base |
| Size | about 50,000 cells, 6 to 8 range vertices | 45,186 cells at synthesis with 8 range vertices, 61,539 placed | 1, 4 | noted |
| Function | bench, 90% lines and branches, mutant bars | lines 99.0%, branches 97.1%, mutants 29 of 30 and 18 of 20 | 4 | met |
| Gate level | every run on both netlists from random and all-ones starts | 20 of 20 | 4 | met |
| Equivalence | final netlist against synthesis and RTL | both passed, scan held off | 4 | met |
| DRC, LVS | no class of error beyond a stock block's | passed (DRC on 65 of 325 windows, as the command samples) | 4 | met |
| Own checks | scan flush, four-state reset run | 16 of 16 chains; no unknown control output, registers at reset values | own checks, run 4 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | 4 | signed off |

## Open items

The base revision has no failing item, so `signoff/pending` is empty and
not kept. The following are open, estimated or weak, and are listed so that
they are not taken as closed.

| Item | State |
|---|---|
| ECO revision | not started: the hold uncertainty of 10 ps, the 90 ps data transition, the `gummite_dde_eco` sign-off configuration with its frozen table, and the proof against the base netlist are all still to do |
| Memory views | the two memories have typical-only views: every path through them carries a 10% derate and is an estimate, and so are the power (87.7 mW, 73.1 mW of it in the memories) and the drop, whose VDD margin is 0.08 points |
| Surviving mutants | three mutants that no port can show survive; the reasons are in the test plan, section 5 |
| RTL proof | 814 of 32,012 compare points (the finisher's blur word) rest on 20,000 random cycles, not a proof |
| DRC | the command ran the kit's deck on 65 of the die's 325 windows, as it samples a large die |
| Memory clock lead | the planned 40 ps early clock at the memories is not reached: at the slow corner the leads run from 55 ps early to 20 ps late (three slice banks and three register files are late), because no tree tap near them arrives early enough; timing and hold were met all the same |
| Flat-field exactness | the weight floor can leave an outer vertex of a narrow last cell column empty, so a flat frame whose width leaves such a column shows up to 11 counts of detail near that edge (specification, section 4.3); at 1920x1536 the field is exact |
| Write mask | the register file's mask is tied to all ones, taken as active high; the kit's views do not state its polarity |


## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | arithmetic, memories, pipeline, clocks, floorplan and power grid |
| `doc/interface.rst` | ports, registers, stream rules, reset, errors |
| `doc/verification.rst` | test plan, case files, workload scene, surviving mutants |
| `doc/design_review.rst` | faults found in the plan and their fixes |
| `doc/integration.rst` | pins, budgets, test, supplies and hand-off views |
| `runs/README.rst` | table of layout and sign-off runs, with a record of each |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building

The project needs the machine's `signoff` command, which is the sign-off of
record (only its SIGNOFF PASS counts as signed off), the four team tools
that `tools/README.rst` names, OpenROAD and KLayout for pictures and the
GDS, the ASAP7 platform under `$FLOW_HOME`, Verilator, and Python 3 with
NumPy.

| Command | Result |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model self-checks, bench with coverage and mutants, flow through detailed placement, proof of the placed netlist, early constraint check, floorplan check |
| `make synth`, `make place` | synthesis; layout through detailed placement |
| `make layout` | clock tree, routing, fill, GDS and the routed picture |
| `make signoff` | the whole sign-off run |
| `make own_checks CHECK_NETLIST=build/flow/final.v CHECK_DEF=build/flow/final.def` | scan flush, four-state reset run and target figures on the routed design |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC views |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` is the build folder and may be a link to a cache folder. Every
stage keeps a database there and is redone only when its inputs' content
changes.
