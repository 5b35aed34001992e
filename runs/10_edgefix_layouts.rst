.. ===========================================================================
.. 10_edgefix_layouts.rst   First layouts of the edge-fix revision
.. ===========================================================================

==============================================
Run 10: first layouts of the edge-fix revision
==============================================

1. Runs
=======

Run 10 is the series of edge-fix layouts that decided the RTL form of the
change and the stages' settings, each on the routed ECO database of run 7
(`build/eco/final`, sha256 9605123abf40a828) with the flow of the working
tree. None was signed off whole. The figures are the flow's own at the slow
and fast corners (`16_edgefix_route` and `18_edgefix_route` logs), unless a
row names the sign-off command. The steps are given in the following table.

===  ===========================  =====  =======  ===============================
No.  Change                       Added  Removed  Result
===  ===========================  =====  =======  ===============================
a    fill in every column and     1,277  317      detailed route stopped with
     row, whole blur word                         15,136 violations; no
     resynthesised                                extraction
b    blur result kept as one net  930    0        150 violations after 34
     (`word_blurred`)                             rounds in 19 minutes
c    two free sites beside each   930    0        routed clean; rule found to
     new cell                                     move 876,669 workload pixels
d    fill in narrow last column   712    0        routed clean; setup -249.6 ps
     and row only                                 at SS
e    fill column by a mod 3 test  764    1        setup -252.3 ps at SS, through
                                                  the last row's arithmetic
f    last row by a table; second  802    1        setup -9.8 ps at SS after the
     repair round on the routed                   second round
     extraction
g    both repairs aim 20 ps over  802    1        +14.9 ps in the flow; sign-off
     zero                                         partial: setup +24.0, hold
                                                  +7.4 ps; four flip-flops moved
                                                  one site
h    flip-flops held firm         802    1        flip-flops in place; sign-off
                                                  partial: one pin 92.2 ps, over
                                                  the 90 ps transition limit
===  ===========================  =====  =======  ===============================

2. Causes and fixes
===================

Resynthesis of the patched finisher restructured its whole blur datapath,
so the cone taken from it held the blur adders as well as the fill, and
1,277 new cells went in around the blur registers. In a 15 x 15 um window
at (105, 98) um the cell count rose from 781 to 1,336, and the router could
not close there::

    [WARNING DRT-9910] 15138 violations are left after 1 rounds; this call does not close the route.

Keeping the blur result as one net in the RTL stopped synthesis from folding
the fill into the adders, and the cone fell to a mux in front of the word
register. Two free sites beside each new cell then took the global route's
overflow from 373 to 37 edges before rerouting, and the detailed route
closed.

The first rule filled empty vertices everywhere. The model showed that it
moves 876,669 pixels of the second workload frame, so the rule became the
edge fill of the specification, section 4.3.1, which changes nothing at
widths and heights that are multiples of 96.

The edge fill first told the fill column by `W != 96 * (NX - 1)` and the
last row by `11 * ((NY - 1) >> 1)`. Their adders put 11 levels between the
row count register and the blur word, and the first repair, which sees no
wiring on new nets, missed the slew of the new nets by far (2,314 pins over
the limit after routing). Setup at SS was -252.3 ps after the fill column
test became a mod 3 test (run e)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow       -252.3     -17514.6       30.3          0.0

A size is now a multiple of 96 when it is a multiple of 32 whose quotient
is a multiple of 3, and the last row's base is a table of the row count. A
second repair round runs on the routed database's own extraction (run f),
and both rounds aim 20 ps over zero (run g), because routing the new cells
cost the second round 10 ps. That layout's sign-off partial run
(`--only lock,design,size,equiv,frozen,corners,parasitics,slack,electrical`)
passed every check it ran, with setup +24.0 ps and hold +7.4 ps. The own
target check failed it, because the second repair's legalisation had moved
four flip-flops by one site::

    FAIL frozen flip-flops      4 changed: u_grid_finisher.blur_word\[2\]\[10\]$_DFFE_PP_ moved; ...

The patch stage now holds every flip-flop firm, so that no later
legalisation moves one (run h). That layout's sign-off partial run found
one pin over the transition limit at SS, on a net that the second repair
had made itself and so had seen without wiring::

    fail slew/func/SS: 1 pins over; worst edgefix_787/A2 0.09216 ns (at most 0.09)

Both repairs of the edge-fix revision now aim 20% under the limit, where
the ECO revision's aim 10%. The layout after that change is the one signed
off in run 11.

3. Not checked
==============

Runs a to h were not signed off whole, and their power, drop and DRC were
not measured. Runs a and b left no extraction.
