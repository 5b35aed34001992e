# ----------------------------------------------------------------------------
# gummite_dde_fast.toml   Sign-off configuration of the 1.2 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/gummite_dde_fast.limits.toml", "signoff/gummite_dde_bumps.toml"]
design  = "designs/gummite_dde_fast.json"

# Time-outs as in the other revisions: the activity run on the final netlist
# took up to 27.9 min of 120 in the release run of the low-power revision.
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/fast/synth/gummite_dde.v"
def   = "build/fast/final.def"
gds   = "build/fast/final.gds"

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
# Modes, with the production constraints at the grade's period
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/fast/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against the low-power revision
# ----------------------------------------------------------------------------

# The grade takes the low-power revision's slot in the faster bin of the
# chip, beside the same neighbours, pin channel and supply grid.
[frozen]
start  = "build/lp/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade fills the low-power revision's slot in the chip's faster bin, beside the same neighbours"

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
name    = "fast_drop_write"
patch   = "tests/faults/lp_drop_write.patch"
command = "make gating_check_fast"
says    = "is needed and has no wclk edge"

[[fault]]
name    = "fast_drop_read"
patch   = "tests/faults/lp_drop_read.patch"
command = "make gating_check_fast"
says    = "is needed and has no clk edge"

[[fault]]
name    = "fast_mutant_wen"
patch   = "tests/faults/lp_mutant_wen.patch"
command = "make gating_check_fast"
says    = "splat bank 7 write of word 0x00 at cycle 4 is needed and has no wclk edge"

[[fault]]
name    = "fast_mutant_held_address"
patch   = "tests/faults/lp_mutant_held_address.patch"
command = "make gating_check_fast"
says    = "slice bank 3 read of the held word"
