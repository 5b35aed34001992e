# ----------------------------------------------------------------------------
# gummite_dde_eco.toml   Sign-off configuration of the ECO revision
# ----------------------------------------------------------------------------

include = ["signoff/gummite_dde.limits.toml", "signoff/gummite_dde_bumps.toml"]
design  = "design.json"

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

# The reference netlist is the routed base revision, so that equivalence
# proves the ECO changed no function of it.
[files]
synth = "build/flow/final.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
# Modes, with the ECO revision's hold uncertainty and transition limit
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against the routed base revision
# ----------------------------------------------------------------------------

# The ECO moves no cell of the base, which placement holds. The
# specification allows up to 3% of the base's 61,551 instances, which the
# goal below holds should a later ECO need to move some.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline", "logic", "placement"]
reason = "the ECO revision may only insert, resize and swap cells on the routed base"

[[goal]]
figure = "cells_moved"
max    = 1846

# ----------------------------------------------------------------------------
# Scan, present in the reference netlist
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flip-flops and chains are in the routed base netlist, and not in the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, taken through the two-stage synchronizer"
