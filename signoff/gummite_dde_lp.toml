# ----------------------------------------------------------------------------
# gummite_dde_lp.toml   Sign-off configuration of the low-power revision
# ----------------------------------------------------------------------------

include = ["signoff/gummite_dde.limits.toml", "signoff/gummite_dde_bumps.toml"]
design  = "designs/gummite_dde_lp.json"

# Time-outs as in the other revisions: the activity run on the final netlist
# took up to 26.1 min of 40 at patience 1 on this machine.
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/lp/synth/gummite_dde.v"
def   = "build/lp/final.def"
gds   = "build/lp/final.gds"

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
# Modes, with the production constraints of the ECO revision
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against the edge-fix revision
# ----------------------------------------------------------------------------

# The neighbours share the pin channel and the chip's grid, so ports, pins,
# their order and the outline stay as released. The clock tree, logic and
# placement are built afresh.
[frozen]
start  = "build/edgefix/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision replaces the edge-fix revision in the same slot of the chip, beside the same neighbours"

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 50.0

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

# ----------------------------------------------------------------------------
# Planted faults of the memory clock gating check
# ----------------------------------------------------------------------------

[[fault]]
name    = "lp_drop_write"
patch   = "tests/faults/lp_drop_write.patch"
command = "make gating_check"
says    = "is needed and has no wclk edge"

[[fault]]
name    = "lp_drop_read"
patch   = "tests/faults/lp_drop_read.patch"
command = "make gating_check"
says    = "is needed and has no clk edge"

[[fault]]
name    = "lp_mutant_wen"
patch   = "tests/faults/lp_mutant_wen.patch"
command = "make gating_check"
says    = "splat bank 7 write of word 0x00 at cycle 4 is needed and has no wclk edge"

[[fault]]
name    = "lp_mutant_held_address"
patch   = "tests/faults/lp_mutant_held_address.patch"
command = "make gating_check"
says    = "slice bank 3 read of the held word"
