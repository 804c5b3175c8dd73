.. ==========================================================================
.. r13.rst  Sign-off of the frozen outline from an empty build folder
.. ==========================================================================

==================================================
Run r13: frozen outline, from an empty build folder
==================================================

1. Change
=========

The limits now hold the frozen outline as a goal (die area 31,119 to
31,120 um2). r13 is commit f2cac74, built by ``make final`` into an empty
build folder and signed off by ``make signoff``. The layout is r12's: the
final DEF and netlist are the same files byte for byte, and only the GDS
differs, in its time stamps. The sign-off run took 46 minutes with four
jobs, and 53 with the project's own checks.

2. Results
==========

The run ended as below; ``runs/signoff-r13.txt`` holds every verdict line
and note.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 2710 s
   PASS  mutants      2 of 2 items passed, 2784 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die measured 201.15 x 154.71 um (31,119.9 um2), within the goal. Every
figure equals r12's: setup slack +50.3 ps and hold slack +17.0 ps worst
over both modes and all corners, IR drop 1.56% on VSS, 76,413 placed
cells. Every own check passed with r12's figures: core_clk insertion
297.1 ps, skew 38.2 ps, trunk balance 0.3 ps, gate enable slack
+539.6 ps, axi/core skew 29.9 ps, idle power 15.85% (3.165 of 19.977 mW),
SLVT 6.29%, no shape on the 1,048 reserved M7 tracks, 16 of 16 scan
chains and no unknown reset output.

3. Worst paths
==============

The five worst setup and hold endpoints of each mode and corner are listed
below, as ``make worst-paths`` prints them from the sign-off run's timing
reports: slack, launch and capture clock, the unit of the endpoint, and
the start and end registers. A name without a unit is a top-level cell (a
leaf clock gate), and a port's clock is the one that its budget names.

.. code-block:: text

   func SS setup
        50.3 ps  core_clk > core_clk    u_dpll_bank.g_channel[0]     u_dpll_bank.g_channel[0].u_channel.proportional_gain_q[2]$_DFFE_PP_ -> u_dpll_bank.g_channel[0].u_channel.proportional_low_q[39]$_DFFE_PP_
        50.5 ps  core_clk > core_clk    u_dpll_bank.g_channel[0]     u_dpll_bank.g_channel[0].u_channel.proportional_gain_q[2]$_DFFE_PP_ -> u_dpll_bank.g_channel[0].u_channel.proportional_low_q[38]$_DFFE_PP_
        53.1 ps  core_clk > core_clk    u_estimator                  u_estimator.noise_mantissa[1]$_DFF_P_ -> u_estimator.noise_low[20]$_DFF_P_
        53.3 ps  core_clk > core_clk    u_estimator                  u_estimator.innovation[15][0]$_DFF_P_ -> u_estimator.correction_high[34]$_DFF_P_
        55.2 ps  core_clk > core_clk    u_dpll_bank.g_channel[0]     u_dpll_bank.g_channel[0].u_channel.proportional_gain_q[2]$_DFFE_PP_ -> u_dpll_bank.g_channel[0].u_channel.proportional_low_q[32]$_DFFE_PP_
   func SS hold
        41.2 ps  core_clk > core_clk    u_dpll_bank.g_channel[1]     u_dpll_bank.g_channel[1].u_channel.output_integral[29]$_SDFFE_PP0P_ -> u_dpll_bank.g_channel[1].u_channel.freq_q[10]$_DFFE_PP_
        41.7 ps  core_clk > core_clk    u_estimator.u_combiner       u_estimator.u_combiner.freq_weight[1]$_DFFE_PP_ -> u_estimator.u_combiner.freq_sum[33]$_DFFE_PP_
        41.7 ps  core_clk > core_clk    u_estimator.u_divider        u_estimator.u_divider.seed_error[5]$_DFF_P_ -> u_estimator.u_divider.seed[5]$_DFF_P_
        41.9 ps  core_clk > core_clk    u_estimator                  u_estimator.elapsed[5][3]$_DFF_P_ -> u_estimator.elapsed[5][13]$_DFF_P_
        42.0 ps  core_clk > core_clk    u_line_phase                 u_line_phase.phase[5][4]$_SDFFE_PP0P_ -> u_line_phase.step_word_q[30]$_DFFE_PP_
   func TT setup
       295.2 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[5]$_SDFFE_PP0P_
       299.9 ps  core_clk > core_clk    top                          g_window[10].u_window.u_sram.u_macro -> clockgate$_334
       300.5 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[0]$_SDFFE_PP0P_
       300.6 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[1]$_SDFFE_PP0P_
       300.7 ps  core_clk > core_clk    top                          g_window[10].u_window.u_sram.u_macro -> clockgate$_336
   func TT hold
        26.5 ps  core_clk > core_clk    u_estimator.u_divider        u_estimator.u_divider.scaled[9]$_DFF_P_ -> u_estimator.u_divider.scaled[25]$_DFF_P_
        27.9 ps  core_clk > core_clk    u_dpll_bank.g_channel[0]     u_dpll_bank.g_channel[1].u_channel.integral_error_q[28]$_DFFE_PP_ -> u_dpll_bank.g_channel[0].u_channel.stage[1]$_SDFF_PP0_
        28.1 ps  core_clk > core_clk    u_estimator.u_divider        u_estimator.u_divider.seed_error[5]$_DFF_P_ -> u_estimator.u_divider.seed[5]$_DFF_P_
        28.3 ps  core_clk > core_clk    u_dpll_bank.g_channel[0]     u_dpll_bank.g_channel[0].u_channel.proportional_error_q[12]$_DFFE_PP_ -> u_dpll_bank.g_channel[0].u_channel.integral_error_q[25]$_DFFE_PP_
        28.3 ps  core_clk > core_clk    u_dpll_bank.g_channel[1]     u_dpll_bank.g_channel[1].u_channel.phase_acc[29]$_SDFFE_PP0P_ -> u_dpll_bank.g_channel[1].u_channel.phase_acc[30]$_SDFFE_PP0P_
   func FF setup
       388.6 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[5]$_SDFFE_PP0P_
       392.8 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[0]$_SDFFE_PP0P_
       392.9 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[1]$_SDFFE_PP0P_
       393.1 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[2]$_SDFFE_PP0P_
       393.1 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[3]$_SDFFE_PP0P_
   func FF hold
        17.0 ps  core_clk > core_clk    g_window[12].u_window        g_window[12].u_window.incoming[41]$_DFF_P_ -> g_window[12].u_window.u_sram.u_macro
        17.0 ps  ts_clk > ts_clk        u_ts_link.u_fifo             u_ts_link.u_fifo.storage[6][83]$_DFFE_PP_ -> u_ts_link.u_fifo.storage[0][124]$_DFFE_PP_
        17.2 ps  core_clk > core_clk    g_window[4].u_window         g_window[4].u_window.incoming[32]$_DFF_P_ -> g_window[4].u_window.u_sram.u_macro
        17.2 ps  core_clk > core_clk    g_window[7].u_window         g_window[7].u_window.incoming[45]$_DFF_P_ -> g_window[7].u_window.u_sram.u_macro
        17.5 ps  core_clk > core_clk    g_window[14].u_window        g_window[14].u_window.incoming[38]$_DFF_P_ -> g_window[14].u_window.u_sram.u_macro
   shift SS setup
       650.6 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][20]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[20]$_DFFE_PP_
       652.4 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][27]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[27]$_DFFE_PP_
       654.8 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][36]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[36]$_DFFE_PP_
       655.9 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[7][17]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[17]$_DFFE_PP_
       656.1 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][45]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[45]$_DFFE_PP_
   shift SS hold
        41.2 ps  core_clk > core_clk    u_dpll_bank.g_channel[1]     u_dpll_bank.g_channel[1].u_channel.output_integral[29]$_SDFFE_PP0P_ -> u_dpll_bank.g_channel[1].u_channel.freq_q[10]$_DFFE_PP_
        41.7 ps  core_clk > core_clk    u_estimator.u_combiner       u_estimator.u_combiner.freq_weight[1]$_DFFE_PP_ -> u_estimator.u_combiner.freq_sum[33]$_DFFE_PP_
        41.7 ps  core_clk > core_clk    u_estimator.u_divider        u_estimator.u_divider.seed_error[5]$_DFF_P_ -> u_estimator.u_divider.seed[5]$_DFF_P_
        41.9 ps  core_clk > core_clk    u_estimator                  u_estimator.elapsed[5][3]$_DFF_P_ -> u_estimator.elapsed[5][13]$_DFF_P_
        42.0 ps  core_clk > core_clk    u_line_phase                 u_line_phase.phase[5][4]$_SDFFE_PP0P_ -> u_line_phase.step_word_q[30]$_DFFE_PP_
   shift TT setup
       770.0 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][20]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[20]$_DFFE_PP_
       771.1 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][27]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[27]$_DFFE_PP_
       772.8 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][36]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[36]$_DFFE_PP_
       773.5 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][45]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[45]$_DFFE_PP_
       774.2 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[7][17]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[17]$_DFFE_PP_
   shift TT hold
        26.5 ps  core_clk > core_clk    u_estimator.u_divider        u_estimator.u_divider.scaled[9]$_DFF_P_ -> u_estimator.u_divider.scaled[25]$_DFF_P_
        27.9 ps  core_clk > core_clk    u_dpll_bank.g_channel[0]     u_dpll_bank.g_channel[1].u_channel.integral_error_q[28]$_DFFE_PP_ -> u_dpll_bank.g_channel[0].u_channel.stage[1]$_SDFF_PP0_
        28.1 ps  core_clk > core_clk    u_estimator.u_divider        u_estimator.u_divider.seed_error[5]$_DFF_P_ -> u_estimator.u_divider.seed[5]$_DFF_P_
        28.3 ps  core_clk > core_clk    u_dpll_bank.g_channel[0]     u_dpll_bank.g_channel[0].u_channel.proportional_error_q[12]$_DFFE_PP_ -> u_dpll_bank.g_channel[0].u_channel.integral_error_q[25]$_DFFE_PP_
        28.3 ps  core_clk > core_clk    u_dpll_bank.g_channel[1]     u_dpll_bank.g_channel[1].u_channel.phase_acc[29]$_SDFFE_PP0P_ -> u_dpll_bank.g_channel[1].u_channel.phase_acc[30]$_SDFFE_PP0P_
   shift FF setup
       834.2 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][20]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[20]$_DFFE_PP_
       835.1 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][27]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[27]$_DFFE_PP_
       836.3 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][36]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[36]$_DFFE_PP_
       836.5 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[14][45]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[45]$_DFFE_PP_
       837.7 ps  core_clk > syn_clk     u_syn_link.u_control_fifo    u_syn_link.u_control_fifo.storage[7][17]$_DFFE_PP_ -> u_syn_link.u_control_fifo.read_data[17]$_DFFE_PP_
   shift FF hold
        17.0 ps  core_clk > core_clk    g_window[12].u_window        g_window[12].u_window.incoming[41]$_DFF_P_ -> g_window[12].u_window.u_sram.u_macro
        17.0 ps  ts_clk > ts_clk        u_ts_link.u_fifo             u_ts_link.u_fifo.storage[6][83]$_DFFE_PP_ -> u_ts_link.u_fifo.storage[0][124]$_DFFE_PP_
        17.2 ps  core_clk > core_clk    g_window[4].u_window         g_window[4].u_window.incoming[32]$_DFF_P_ -> g_window[4].u_window.u_sram.u_macro
        17.2 ps  core_clk > core_clk    g_window[7].u_window         g_window[7].u_window.incoming[45]$_DFF_P_ -> g_window[7].u_window.u_sram.u_macro
        17.5 ps  core_clk > core_clk    g_window[14].u_window        g_window[14].u_window.incoming[38]$_DFF_P_ -> g_window[14].u_window.u_sram.u_macro

Setup at SS is limited by the proportional stage of DPLL channel 0. The
path runs from the gain register to the low half of the proportional
product through 21 cells of the multiplier's partial products and adder
tree (full adders, majority and AO/OA cells). It is logic, not wire and
not an SRAM: the largest load on it is one OR2x2 with 21 pins (17 fF,
57 ps). The clock works against it: the gain register sits behind a
BUFx4 of the DPLL region's tree and is clocked at 281.7 ps, while the
capture register is clocked at 231.2 ps. The estimator's noise and correction products follow within
3 ps. The SRAM read paths have some 300 ps to spare at TT and FF, and
their worst at SS lies below the five listed. Hold is limited at FF by
the window SRAMs' write data (50 ps of hold time) and the timestamp FIFO's
scan path, both at +17.0 ps.

For a faster grade, the first steps would be to clock the gain registers
from a faster leaf, which is worth up to 50 ps on this path, and SLVT
cells on the adder trees of these three stages, since SLVT is 6.3% of the
cells against a limit of 25%. Next would be a register inside the
proportional multiply, which the DPLL's latency allows (9 of 12 cycles
used), and a split of the OR2's 21 loads.

4. Not checked
==============

As for r12, the run's notes say what it estimates or leaves out:
typical-only SRAM views, static IR drop with the supply at every M9 pin
shape, DRC on a sample of the die's windows, and rtl compare points
resting on random cycles.
