# Milkwort-PTE: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
mode = "func"
macro_mw.fakeram7_128x64 = 1.6     # SRAM power at full rate
macro_mw.fakeram_256x64 = 2.4
macro_mw.fakeregfile_32x46 = 1.0

# Clocks. Scan shift runs every clock at 200 MHz; its entry comes first
# so that the functional periods never bind in shift.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.1333
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "syn_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

# Port budgets, functional mode, at SS
[[timing.port]]
name = "ts_rec_*"
modes = ["func"]
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]

[[timing.port]]
name = ["syn_phase_*", "syn_ctrl_*"]
modes = ["func"]
input_ns = [0.0, 2.24]
output_ns = [0.0, 2.24]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]

# Drivers and loads, every mode
[[timing.port]]
name = ["core_clk", "axi_clk", "ts_clk", "syn_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["syn_phase_*", "syn_ctrl_*", "syn_rst_n"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput: the ingest takes one record per ts_clk cycle in a sustained burst
[[goal]]
figure = "bench_ts_accepted_pct"
min = 100

# Outline fixed at RTL freeze: 201.150 x 154.710 um at 52% utilization outside the macros
[[goal]]
figure = "die_area_um2"
min = 31119
max = 31120
