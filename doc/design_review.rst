.. ===========================================================================
.. design_review.rst   Faults found in the plan and their fixes
.. ===========================================================================

==========================
Gummite-DDE design review
==========================

1. First review
===============

The plan was reviewed before design work against the requirements alone.
Each fault below was shown with a concrete failing case, and the plan was
fixed for each. The fixes are part of the specification and the interface
document.

===  ==============================  ========  ===============================  ===============================
No.  Failing case                    Severity  Fix                              Covered by
===  ==============================  ========  ===============================  ===============================
1    Height set to 1,080 while       high      Packets start with a key beat.   bench run `surplus`
     1,536 lines arrive: the                   Other beats outside a frame are
     surplus lines wrote registers             dropped with `frame_error`.
     from pixel bits.                          Written values are clamped.
2    TUSER at line 250 left rows 2   high      The closing TUSER beat waits     bench run `abort`
     and 3 half-accumulated and                while splat words, histogram
     rows 0 and 1 in the                       and finisher state are cleared;
     histogram.                                slot pointers return and the
                                               slice slot is reused.
3    The configuration registers'    high      The synchronized reset is ORed   four-state reset simulation;
     clock gate opened only on a               into every clock gate enable.    bench run `workload` (first
     write, so reset values never                                               frame on reset geometry)
     loaded.
4    Low and span changed between    high      The slice computes its own       bench run `flat`
     frames: a flat field sliced               range coordinate with the
     the old grid with the new                 mapping stored with its grid.
     mapping and showed false
     detail of 4,000.
5    Curve and histogram started     medium    A curve-valid flag selects the   gate-level runs from random
     unreset; plateau 0 gave 0/0.              identity curve until the first   and all-ones starts; bench run
                                               swap; bins are cleared after     `plateau0`
                                               reset and as they are read; a
                                               zero total gives the identity.
6    With TVALID held high, a beat   medium    TREADY rises only in the cycle   latency assertion in bench run
     was taken one cycle early and             before the serializer takes the  `workload`; goal
     waited four cycles: latency               beat.                            `bench_latency_cycles`
     25.
7    Eight register files in one     medium    Splat rows split by a 20 um      floorplan drop estimate;
     corner gave 4.4 to 4.8% static            logic band, bumps over the       sign-off `ir` at 2%
     drop with bumps off the edge.             macro band, M5 to M7 straps.
===  ==============================  ========  ===============================  ===============================

2. Second review
================

A second reading of the plan found the four cases below. Each held for the
plan, and each is fixed in the specification.

===  ==============================  ========  ===============================  ===============================
No.  Failing case                    Severity  Fix                              Covered by
===  ==============================  ========  ===============================  ===============================
8    Low 0, span 65,535: a flat      high      Blur taps that are empty or      bench run `flat`; model
     area at 29,022 filled only                outside the grid take the        self-check
     vertices 3 and 4, and the                 centre value; an empty centre
     empty neighbours pulled the               keeps its own level.
     blurred base to 27,150, a
     false detail of +1,872.
9    Ten lines lost at the end of    high      A key beat carries TUSER and     bench runs `config`, `lines`
     a frame left it open, so the              TLAST together, closes any open
     next packet was taken as                  frame and opens a packet that
     pixels and every later packet             ends at the next TLAST.
     was lost until reset.
10   A registered TREADY took an     medium    TREADY rises only after a        latency assertion in bench run
     early TUSER beat before the               registered look at TVALID and    `workload`; bench run `abort`
     block knew that it had to                 TUSER shows that the waiting
     clear: 151 cycles of latency.             beat can proceed.
11   Neither TLAST nor the width     medium    Lines end at TLAST. Pixels past  bench run `lines`
     was said to end a line; a lost            the width are not splatted and
     TLAST sent x to 3,839 and                 are sliced at the last column.
     wrapped the splat address.                A frame with a line of the
                                               wrong length closes abnormally.
===  ==============================  ========  ===============================  ===============================

3. Edge-fix review
==================

A reading of the plan for the edge-fix revision (release 1.1) found the
five cases below, and each is fixed in the plan. The defect that the
revision fixes is given last, as row 17.

===  ==============================  ========  ===============================  ===============================
No.  Failing case                    Severity  Fix                              Covered by
===  ==============================  ========  ===============================  ===============================
12   One design file, bench and      high      Release 1.0 keeps its design     release 1.0 bench and mutants
     case folder served every                  file, RTL, cases and the         (`make mutants`) and the
     revision, so a run that fails             model's default output. The      edge-fix ones (`make
     on release 1.0 by design                  edge-fix revision has its own    mutants_edgefix`) in CI; `make
     would fail the release 1.0                design file, RTL patch, case     signoff` rebuilds and signs off
     sign-offs and CI.                         folder (bench plusarg `cases`)   all three revisions
                                               and model revision switch.
13   A new run compared only with    high      A flat frame check worked from   bench run `flatedge`, seen
     the release 1.0 model passes              the specification, in the bench  failing on the release 1.0 RTL
     on the release 1.0 RTL, since             and the model self-check, at     (`make test_flatedge_release`);
     that model reproduces the                 sizes and values that leave an   model self-check of both
     defect bit for bit.                       outer vertex empty.              revisions
14   The layout comparison script    high      An allowed-change list, written  `make check_edgefix_targets`;
     rejects every removed or                  by the cone step and used for    its bad case in `make
     retyped cell, so every                    the edge-fix revision alone;     test_own_checks` (a removed
     functional ECO fails it.                  the ECO revision's call is       cell off the list)
                                               unchanged.
15   A 1920x1536 frame does not      medium    Two frames or more per size;     bench run `flatedge`; model
     fit a case file, and one                  1920x1536 in the model           self-check at 1920x1536;
     frame at a new size is sliced             self-check, and the workload     workload run in every bench and
     with base = p and shows no                whose line checksums are the     gate-level run of the edge-fix
     detail.                                   same in both revisions.          revision
16   The two places for the fix      medium    The fill is in the finisher,     specification, section 14.1;
     are a near-critical setup                 and the added delay of a splat   the sign-off equivalence check
     cone (the splat's weight                  floor was judged at SS first.    on the first ECO netlist
     products) and the cone whose              The first ECO netlist was        (run 10)
     RTL proof rests on random                 proved equal to its synthesis
     cycles (the finisher's blur               before the layout was closed.
     word).
17   A flat frame at 8x2, low        high      Edge fill of empty vertices in   bench run `flatedge`; model
     60,000, span 5,000, value 0               a narrow last column or row      self-check; `make sweep_flat`
     gave outputs up to 2,161                  (specification, section 4.3.1),
     counts off its curve value,               in the edge-fix revision.
     because an outer vertex of a
     narrow last cell stayed
     empty at its level.
===  ==============================  ========  ===============================  ===============================

4. Low-power review
===================

A reading of the plan for the low-power revision (release 1.2) against the
memories' loops, their sign-off models, the kit's views, the locked bench
and the sign-off command's rules for benches found the four cases below,
and each is fixed in the plan.

===  ==============================  ========  ===============================  ===============================
No.  Failing case                    Severity  Fix                              Covered by
===  ==============================  ========  ===============================  ===============================
18   Pixel N reads front word F of   high      A read is needed when the word   the gating check (`make
     slice bank 0, and a finisher              differs from the bank's last     gating_check`) and its planted
     bubble then writes the bank               read or the bank was written,    fault that keeps the held word
     at a back slot address. The               reset or aborted since, with a   over a write, which also fails
     write clocks the memory and               held-word valid bit per bank     seven runs of the locked
     leaves X (sign-off model) or              that a write clears              testbench; the workload's line
     another word on its output,               (specification, section 15.1).   checksums alone pass it
                                                                                (specification, section 15.4)
     so pixel N+1, which wants F
     and gets no edge, loads a
     wrong word for up to 192
     pixels, about 357 times in
     workload frame 1.
19   A checker listed only among     high      The checker is an own bench      the two planted faults of the
     the bench files is never                  top of the project, with its     low-power configuration, one
     instantiated, and the sign-off            own make target, run by `make    dropping a needed write and one
     bench may not reach inside                signoff` and CI. Its planted     a needed read, caught through
     the design, so the checker                faults are entries of the        sign-off's faults check
     can never fail. An extra bench            sign-off configuration.
     does not count at a release.              Survivors at a release are
                                               judged on the locked bench.
20   A parameter whose default       medium    The revision is a patch applied  sign-off's rtl check of the
     keeps the released netlists               after the edge-fix patch to a    low-power revision; the bench's
     leaves the locked bench,                  copy of the RTL, with its own    activity showing the gated
     coverage and mutants on the               design file.                     memory clocks
     ungated RTL, because the
     bench instantiates the top
     without overrides and the
     design file has no parameter
     key.
21   Gating the slice's read-data    medium    The read-data word stays         the equivalence sweep of the
     register (512 flip-flops)                 ungated, so no register is       two revisions' RTL (`make
     with its memory makes its                 named in the sweep's allowed     lp_points`), with its differing
     next state `en ? rd : q`                  list.                            points judged against that
     against the edge-fix                                                       list; the gating check
     revision's `rd`, and the
     sweep's bar cannot pass,
     because the equality rests on
     the memory holding its
     output, which the prover
     cannot see.
===  ==============================  ========  ===============================  ===============================

5. Speed grade review
=====================

A reading of the plan for the 1.2 GHz grade (release 1.3) against the
release run's record, the slice coordinate and accumulate RTL, the locked
testbench, the memories' views and the constraints found the six cases
below, and each is fixed in the plan.

===  ==============================  ========  ===============================  ===============================
No.  Failing case                    Severity  Fix                              Covered by
===  ==============================  ========  ===============================  ===============================
22   Release 1.2 signed off four     high      The release starts at the        the release record, with each
     configurations in 230 minutes             beginning of a session, with     configuration's wall time
     (47 to 60 each). A fifth adds             every layout closed earlier,     (`make signoff` writes them to
     about 65, so five in a row                and `make signoff` runs two      its step log): release 1.3,
     take about 300 minutes and                sign-offs at a time at seven     run 17, took 200 minutes for
     leave no room in a session for            threads each, the long one       five configurations
     the design work.                          beside the short one.
23   A register stage on the splat   high      No stage on the splat side.      the locked workload run, which
     side moves the bank access                Splat logic is rebalanced        prints `FIGURE holdoff_cycles
     and the finisher's first read             within its stages, and only      3864` and no frame-length
     of every row, so a row takes              the slice side may take one      error
     1,382 cycles instead of 1,381             stage (latency 24 at most).
     and the frame-start hold-off
     becomes 3,866 cycles, against
     exactly 3,864 in the locked
     testbench.
24   A multicycle path from          high      No multicycle path. The          the measurement table of the
     `slice_scale` cannot close the            measurement table gives the      specification (section 16.2),
     range product, because the                worst path from each operand,    with paths from
     other operand,                            and the fix is chosen from Vt,   `slice_level_s1` beside those
     `slice_level_s1`, is loaded               structure and one slice side     from `slice_scale`
     every pixel and drives 27                 stage.
     partial products a bit against
     13 to 14 for a scale bit.
     `slice_scale` also changes at
     reset.
25   A later register-file write     high      The memory clock schedule is     the grade's worst-path record
     clock relieves only the write             derived against every endpoint   with every loop endpoint, and
     data pins, because the same               of the loop and every path into  its clock record comparing the
     sum loads `last_word` on the              the read address, with the       memory leads at SS and FF with
     register clock, and splitting             lost credit counted, after Vt    the derivation (specification,
     the shared read and write                 and adder structure.             section 16.4)
     clock buffer loses common-path
     credit. The loop was estimated
     146 ps short at 833 ps.
26   A constraints patch that        medium    The grade's patch also bounds    `signoff run
     changes only the period leaves            the reset input at 833 ps,       signoff/gummite_dde_fast.toml
     `set_max_delay 1000` on                   which leaves 433 ps from the     --only sdc`
     `rst_n`, above the longest                port to the synchronizer.
     maximum delay of 833 ps that
     the grade's limits allow.
27   The scan-shift hazard of the    medium    A run on the final netlist       `make scan_frame` on the
     memory clock rule cannot                  shifts random data through       grade's and the low-power
     happen in RTL simulation,                 every chain, resets, and runs    revision's final netlists
     where no chain is stitched and            one frame whose outputs are
     scan enable only opens the                checked.
     clock gates.
===  ==============================  ========  ===============================  ===============================

6. Code-clip review
===================

A reading of the plan for the code-clip revision (release 1.4) against the
grade's routed layout, its spare cells, the sign-off command's DRC draw and
mutant draw, and CI's time found the five cases below, and each is fixed in
the plan. Rows 28 to 30 concern the change in metal alone on the grade's
database, signed off in run 18, whose scripts run at commit d131be4. The
revision was laid out afresh for its port reset (section 7), so those
three rows hold for run 18 alone.

===  ==============================  ========  ===============================  ===============================
No.  Failing case                    Severity  Fix                              Covered by
===  ==============================  ========  ===============================  ===============================
28   Three or four groups cannot     high      The rule is mapped cell by cell  `make codeclip_map` (its report
     hold the change within 90 ps:             onto five groups by a script,    predicts every new net, worst
     about 29 two-input cells                  with a BUFx4 on the longest      80.2 ps); sign-off's electrical
     against 8 a group, with 24 to             tap, and every new net's         check in run 18 (worst 79.6 ps)
     50 um hops.                               transition is predicted and      and `make codeclip_transitions`
                                               then measured.                   (the change's 53 nets at most
                                                                                62.4 ps)
29   Taps overload small scan        high      Each bit is tapped on a buffer   `make codeclip_measure` (driver,
     flops that already drive four             or inverter of its fan-out,      load, wire and slew of every
     lane registers and cannot be              within a load budget at the      tapped net), the map's budget,
     resized.                                  80 ps target, never on the       and `make codeclip_transitions`
                                               flop's own output.               (every tapped net before and
                                                                                after, at most 62.4 ps)
30   The command's DRC checks a      medium    The windows that the change's    `make codeclip_drc_windows`:
     fifth of the windows and may              nets cross are listed, and       20 windows, 19 checked by the
     miss the change.                          further seeds are run until      full run and seeds 1, 4, 5 and
                                               each is checked; a window that   7; window 23,3, drawn by none
                                               no draw reaches is checked by    of 36 draws, by the stand-in
                                               the own stand-in and stays a     (`make codeclip_drc_stand_in`)
                                               pending item.
31   The command's mutant draw       medium    The patch's own faults are       the faults check of run 18: a
     rarely reaches the new                    `[[fault]]` entries of the       dropped detector bit, an OR for
     expressions.                              code-clip configuration, which   the XOR, the rule before the
                                               the bench must catch.            clamp and on the wrong register,
                                                                                all caught
32   CI passes 20 minutes with a     medium    A frozen revision's bench,       `make ci_mutants`, which says
     sixth revision's bench,                   coverage and mutants run only    for each revision why it runs
     coverage and mutants.                     when their inputs differ from    or not; the CI time in a fresh
                                               the committed record of a        clone is in the README
                                               passing run, and the runs that
                                               are due share the cores.
===  ==============================  ========  ===============================  ===============================

7. Port reset review
====================

A reading of the port reset change of the code-clip revision against the
sign-off command's crossings rule and the revision's metal-only layout
found the two cases below, and each is fixed in the plan.

===  ==============================  ========  ===============================  ===============================
No.  Failing case                    Severity  Fix                              Covered by
===  ==============================  ========  ===============================  ===============================
33   Clearing the three port         high      The ports are gated by the       `signoff run signoff/
     registers from the OR of the              synchronizer's output, which     gummite_dde_codeclip.toml
     synchronizer's first stage                reaches nothing but through the  --only crossings` on the
     and its output lets the first             second stage; the registers      metal-only trial (failed: the
     stage feed three more                     keep their reset.                first stage feeds four
     flip-flops, so the pin's                                                   flip-flops), and the crossings
     metastability can reach the                                                check of run 19 (passed)
     ports.
34   A gate at each port buffer      high      The revision is laid out afresh  the stage timing of the metal
     in metal alone, fed from the              from its patched RTL, where the  trial (setup -222.1 ps at SS
     grade's reset tree, puts the              port paths from the reset        on `frame_error`), and the
     tree's nine levels (about                 register are placed, timed and   slack check of run 19 (output
     300 ps) into output paths                 repaired with the rest.          setup +66.4 ps at SS)
     that must end 450 ps before
     the edge.
===  ==============================  ========  ===============================  ===============================
