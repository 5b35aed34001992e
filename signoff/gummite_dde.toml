# ----------------------------------------------------------------------------
# gummite_dde.toml   Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/gummite_dde.limits.toml"
design  = "design.json"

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Supply feed points: one a net at each bump over the macro band, on the
# nearest M9 strap of that net (specification, section 10).
[power]
sources.VDD = [["M9", 26.960, 100.170], ["M9", 26.960, 56.970], ["M9", 70.160, 100.170], ["M9", 70.160, 56.970], ["M9", 113.360, 100.170], ["M9", 113.360, 56.970], ["M9", 156.560, 100.170], ["M9", 156.560, 56.970], ["M9", 199.760, 100.170], ["M9", 199.760, 56.970], ["M9", 221.360, 100.170], ["M9", 221.360, 56.970]]
sources.VSS = [["M9", 23.760, 100.170], ["M9", 23.760, 56.970], ["M9", 66.960, 100.170], ["M9", 66.960, 56.970], ["M9", 110.160, 100.170], ["M9", 110.160, 56.970], ["M9", 153.360, 100.170], ["M9", 153.360, 56.970], ["M9", 196.560, 100.170], ["M9", 196.560, 56.970], ["M9", 239.760, 100.170], ["M9", 239.760, 56.970]]
