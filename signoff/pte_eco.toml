# ==========================================================================
# pte_eco.toml  Sign-off configuration of release 1.4, the metal-only ECO
# ==========================================================================
# Release 1.4 is release 1.3's layout with the metal-only ECO of the ECO
# flow document. It is signed off against the same limits, and against
# the 1.3 database, whose cells, places and base layers it keeps.

include = "signoff/pte.limits.toml"
design  = "build/release_1.4/src/design.json"

# axi_clk is core_clk divided by two in the chip clock generator and is
# timed both ways with it.
related_clocks = [["axi_clk", "core_clk"]]

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[files]
synth = "build/release_1.4/synth/pte.v"
def   = "build/release_1.4/final/pte.def"
gds   = "build/release_1.4/final/pte.gds"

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

# --------------------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so the low response bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_arprot", "s_axi_awprot", "s_axi_wstrb"]
reason = "accesses are whole words, and protection and strobes are ignored, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["ts_rec_data[120]", "ts_rec_data[121]"]
reason = "bits 121:120 of a timestamp record are written as 0 and ignored, as the record format specifies"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ts_link.u_fifo.write_gray", "u_ts_link.u_fifo.read_gray",
          "u_syn_link.u_phase_fifo.write_gray", "u_syn_link.u_phase_fifo.read_gray",
          "u_syn_link.u_control_fifo.write_gray", "u_syn_link.u_control_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, two flip-flops on the far side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.enable_q[0]"]
reason = "the ingest enable reaches the timestamp link through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ts_link.u_fifo.storage", "u_syn_link.u_phase_fifo.storage", "u_syn_link.u_control_fifo.storage"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "axi_rst_n", "ts_rst_n", "syn_rst_n",
          "u_ts_link.u_reset_core_side.release_second", "u_ts_link.u_reset_core_side.settle_second",
          "u_ts_link.u_reset_ts_side.release_second", "u_ts_link.u_reset_ts_side.settle_second",
          "u_syn_link.u_reset_core_side.release_second", "u_syn_link.u_reset_core_side.settle_second",
          "u_syn_link.u_reset_syn_side.release_second", "u_syn_link.u_reset_syn_side.settle_second"]
reason = "each reset pin clears its own and its partner domain's reset synchronizers, and a FIFO side's synchronized reset holds the other side's synchronizer until both are out of reset"

# --------------------------------------------------------------------------
# Frozen layout
# --------------------------------------------------------------------------
# The ECO starts from release 1.3's final layout and adds, removes, moves
# or resizes no cell: spare cells of 1.3 are rewired. Only the changed
# nets are routed again, on M1 to M4 and the vias between them, so every
# layer from V4 up is held as it was.
[frozen]
start  = "build/pte/final/pte.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# --------------------------------------------------------------------------
# Release targets
# --------------------------------------------------------------------------
# Release 1.4 keeps release 1.3's area goal and changes no cell. The ECO
# plan reroutes 15 nets: 7 of release 1.3 and 8 new.
[[goal]]
figure = "cell_area_um2"
max = 11911.4

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15
