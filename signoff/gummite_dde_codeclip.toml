# ----------------------------------------------------------------------------
# gummite_dde_codeclip.toml   Sign-off configuration of the code-clip revision
# ----------------------------------------------------------------------------

include = ["signoff/gummite_dde_fast.limits.toml", "signoff/gummite_dde_bumps.toml"]
design  = "designs/gummite_dde_codeclip.json"

# Time-outs as in the other revisions
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/codeclip/synth/gummite_dde.v"
def   = "build/codeclip/final.def"
gds   = "build/codeclip/final.gds"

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
# Modes, with the grade's constraints
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/fast/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against the grade
# ----------------------------------------------------------------------------

# Laid out afresh, the revision keeps the grade's outline and pins, so that
# the chip's floorplan and routing to the block stay as they are.
[frozen]
start  = "build/fast/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the code-clip revision replaces the 1.2 GHz grade in the same slot of the chip, with the same outline and pins"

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
# Planted faults of the code rule
# ----------------------------------------------------------------------------

[[fault]]
name  = "codeclip_bit_dropped"
patch = "tests/faults/codeclip_bit_dropped.patch"
build = "make codeclip_rtl"
fails = "bench"

[[fault]]
name  = "codeclip_or_for_xor"
patch = "tests/faults/codeclip_or_for_xor.patch"
build = "make codeclip_rtl"
fails = "bench"

[[fault]]
name  = "codeclip_wrong_register"
patch = "tests/faults/codeclip_wrong_register.patch"
build = "make codeclip_rtl"
fails = "bench"

[[fault]]
name  = "codeclip_before_clamp"
patch = "tests/faults/codeclip_before_clamp.patch"
build = "make codeclip_rtl"
fails = "bench"
