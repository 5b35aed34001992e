# ----------------------------------------------------------------------------
# gummite_dde.toml   Sign-off configuration of the base revision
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

[files]
synth = "build/synth/gummite_dde.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, taken through the two-stage synchronizer"
