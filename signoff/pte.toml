# ==========================================================================
# pte.toml  Sign-off configuration of the pte level
# ==========================================================================

include = "signoff/pte.limits.toml"
design  = "design.json"

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[files]
synth = "build/pte/synth/pte.v"
def   = "build/pte/final/pte.def"
gds   = "build/pte/final/pte.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pte_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pte_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL ties scan_out low"
