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
