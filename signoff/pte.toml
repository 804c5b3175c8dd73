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

# --------------------------------------------------------------------------
# Shift-mode port budgets
# --------------------------------------------------------------------------
# The specification budgets ports in functional mode only. In scan shift the
# tester drives and strobes every port at 200 MHz, and the project gives
# each port 1 ns of the 5 ns cycle outside the block.
[[timing.port]]
name      = ["ts_rec_*", "syn_phase_*", "syn_ctrl_*", "s_axi_*", "irq", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
