# ==========================================================================
# pte_shift.sdc  Scan shift constraints of pte
# ==========================================================================
# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The tester runs every clock port at 200 MHz, all rising together.
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name axi_clk  -period 5000 -waveform {0 2500} [get_ports axi_clk]
create_clock -name ts_clk   -period 5000 -waveform {0 2500} [get_ports ts_clk]
create_clock -name syn_clk  -period 5000 -waveform {0 2500} [get_ports syn_clk]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8    [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift holds the test controls high: every clock gate is open through its
# test enable, reset synchronizers are bypassed and scan flops take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl

# Functional ports
set ts_reference [at_mean_arrival ts_clk]
set_input_delay  {*}$ts_reference -max 1000 $ts_inputs
set_input_delay  {*}$ts_reference -min 0    $ts_inputs
set_output_delay {*}$ts_reference -max 1000 $ts_outputs
set_output_delay {*}$ts_reference -min 0    $ts_outputs

set syn_reference [at_mean_arrival syn_clk]
set_input_delay  {*}$syn_reference -max 1000 $syn_inputs
set_input_delay  {*}$syn_reference -min 0    $syn_inputs
set_output_delay {*}$syn_reference -max 1000 $syn_outputs
set_output_delay {*}$syn_reference -min 0    $syn_outputs

set axi_reference [at_mean_arrival axi_clk]
set_input_delay  {*}$axi_reference -max 1000 $axi_inputs
set_input_delay  {*}$axi_reference -min 0    $axi_inputs
set_output_delay {*}$axi_reference -max 1000 $axi_outputs
set_output_delay {*}$axi_reference -min 0    $axi_outputs

# Scan chains
# The layout stitches chains 0 to 11 on core_clk, 12 on axi_clk, 13 and 14
# on ts_clk and 15 on syn_clk. Each chain's ports count from its clock.
set chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk core_clk core_clk core_clk
    axi_clk  ts_clk   ts_clk   syn_clk
}
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_reference [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$chain_reference -max 1000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_reference -min 0    [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_reference -max 1000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_reference -min 0    [get_ports "scan_out\[$chain\]"]
}

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------
# The reset synchronizers are bypassed, so each reset pin reaches register
# data pins directly. Bound it within the shift cycle, with no hold check,
# because the tester holds resets steady while it shifts.
set_max_delay 4000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------
# No chain mixes clocks, so shift data never crosses a domain. The FIFO
# crossings between ts_clk, syn_clk and core_clk keep their functional
# bound of 1,000 ps and no hold check, as their trees are not balanced
# against each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks syn_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks syn_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks syn_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks syn_clk]
