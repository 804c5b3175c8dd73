# ==========================================================================
# pte_func.sdc  Functional-mode constraints of pte
# ==========================================================================
# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# core_clk is 937.5 MHz. 1,066.65 ps keeps axi_clk at exactly twice the
# period and within the specification's 2.1333 ns.
create_clock -name core_clk -period 1066.65 -waveform {0 533.325} [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8   [get_clocks core_clk]

# axi_clk is core_clk divided by two outside the block, rising with every
# second core_clk edge. Both clocks are defined at the ports, so paths
# between them are timed in both directions.
create_clock -name axi_clk -period 2133.3 -waveform {0 1066.65} [get_ports axi_clk]
set_clock_uncertainty -setup 64 [get_clocks axi_clk]
set_clock_uncertainty -hold 8   [get_clocks axi_clk]

create_clock -name ts_clk -period 2560 -waveform {0 1280} [get_ports ts_clk]
set_clock_uncertainty -setup 76.8 [get_clocks ts_clk]
set_clock_uncertainty -hold 8     [get_clocks ts_clk]

create_clock -name syn_clk -period 6400 -waveform {0 3200} [get_ports syn_clk]
set_clock_uncertainty -setup 192 [get_clocks syn_clk]
set_clock_uncertainty -hold 8    [get_clocks syn_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode holds the test controls low: regional gates follow their
# enables, reset synchronizers are in the path and scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set clock_ports     [get_ports {core_clk axi_clk ts_clk syn_clk}]
set reset_ports     [get_ports {core_rst_n axi_rst_n ts_rst_n syn_rst_n}]
set ts_inputs       [get_ports {ts_rec_valid ts_rec_data[*]}]
set ts_outputs      [get_ports {ts_rec_ready}]
set syn_inputs      [get_ports {syn_phase_valid syn_phase_slot[*] syn_phase_data[*]}]
set syn_outputs     [get_ports {syn_ctrl_valid syn_ctrl_slot[*] syn_ctrl_data[*]}]
set axi_inputs      [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                                s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
                                s_axi_rready}]
set axi_outputs     [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                                s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set scan_inputs     [get_ports {scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $syn_inputs [get_ports syn_rst_n]]

set_load 10 [all_outputs]
set_load 4  $syn_outputs

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views have a typical corner only, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Timestamp link (ts_clk)
set ts_reference [at_mean_arrival ts_clk]
set_input_delay  {*}$ts_reference -max 1280 $ts_inputs
set_input_delay  {*}$ts_reference -min 0    $ts_inputs
set_output_delay {*}$ts_reference -max 1280 $ts_outputs
set_output_delay {*}$ts_reference -min 0    $ts_outputs

# Synthesizer link (syn_clk)
set syn_reference [at_mean_arrival syn_clk]
set_input_delay  {*}$syn_reference -max 2240 $syn_inputs
set_input_delay  {*}$syn_reference -min 0    $syn_inputs
set_output_delay {*}$syn_reference -max 2240 $syn_outputs
set_output_delay {*}$syn_reference -min 0    $syn_outputs

# AXI4-Lite (axi_clk)
set axi_reference [at_mean_arrival axi_clk]
set_input_delay  {*}$axi_reference -max 960 $axi_inputs
set_input_delay  {*}$axi_reference -min 0   $axi_inputs
set_output_delay {*}$axi_reference -max 960 $axi_outputs
set_output_delay {*}$axi_reference -min 0   $axi_outputs

# --------------------------------------------------------------------------
# Asynchronous inputs and outputs
# --------------------------------------------------------------------------
# The four resets are asserted asynchronously and released through reset
# synchronizers. Bound each from its pin to the clear pins within one
# core_clk period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Scan ports carry no function data. scan_en is 0, so the chain inputs only
# reach scan data pins, and the chain outputs repeat register contents.
# Bound them like asynchronous pins, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------
# The record FIFO crosses ts_clk to core_clk with Gray-coded pointers and
# synchronizers. Bound pointers and storage reads in both directions to
# 1,000 ps so that pointer bits arrive within one core_clk period of each
# other, and leave hold to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]

# The phase-word and control-word FIFOs cross syn_clk and core_clk in the
# same way and get the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks syn_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks syn_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks syn_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks syn_clk]
