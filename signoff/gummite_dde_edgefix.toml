# ----------------------------------------------------------------------------
# gummite_dde_edgefix.toml   Sign-off configuration of the edge-fix revision
# ----------------------------------------------------------------------------

include = ["signoff/gummite_dde.limits.toml", "signoff/gummite_dde_bumps.toml"]
design  = "designs/gummite_dde_edgefix.json"

# Time-outs. The longest tool runs are gate-level simulations of the workload:
# the activity run on the final netlist took 26.1 min (base, run 5) and
# 21.8 min (ECO, run 7) of its 40-minute time-out, and the gate-level workload
# runs up to 12.9 min of their 20. On another machine of the same kind the
# activity run had no verdict after 40 minutes, so that machine is at least
# 1.5 times slower there. Patience 3 gives 120 and 60 minutes: over four times
# this machine's durations and twice and more that machine's.
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

# The reference netlist is the synthesis of the fixed RTL, from which the
# functional ECO took its cone, so that equivalence proves the routed
# netlist equal to it.
[files]
synth = "build/edgefix/synth/gummite_dde.v"
def   = "build/edgefix/final.def"
gds   = "build/edgefix/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Modes, with the ECO revision's constraints
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against the routed ECO revision
# ----------------------------------------------------------------------------

# A functional change cannot keep the logic. The change adds cells and
# reroutes their nets, and no flip-flop, macro, pin or clock tree cell of the
# ECO revision changes. The specification allows up to 3% of the ECO
# revision's instances to move, which the goal below holds.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the edge-fix revision is a functional ECO of the finisher on the routed ECO revision"

[[goal]]
figure = "cells_moved"
max    = 1846

# ----------------------------------------------------------------------------
# Scan, added in layout of the base revision
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched in the base layout, and not in the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, taken through the two-stage synchronizer"
