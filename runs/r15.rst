.. ==========================================================================
.. r15.rst  Release 1.0 layout and sign-off run
.. ==========================================================================

==================================
Run r15: release 1.0
==================================

1. Change
=========

r15 is commit ae291e8, built from a clean checkout into an empty build
folder by ``make final`` (5 min 25 s on 6 threads), signed off by ``make
signoff`` with ``--record`` (54 minutes with the own checks) and handed
off by ``make handoff``. Against r13 the ECO repairs on extracted wires
(``runs/eco-trials.rst``) and the pins come from the pin order file; the
scan chains are walked by location, as in r13, since the order of r14
broke the skew target (``runs/r14.rst``). The floorplan, placement, clock
tree and routed database before the ECO are r13's byte for byte.

2. Results
==========

The run ended as below; ``runs/signoff-r15.txt`` holds every verdict line
and note, and ``runs/signoff.csv`` the figures that it recorded.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1342 s
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 2481 s
   PASS  mutants      2 of 2 items passed, 2771 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          r13             r15
==============================  ==============  ==============
Worst setup slack (SS)          +50.3 ps        +50.3 ps
Worst hold slack (FF)           +17.0 ps        +16.7 ps
Hold buffers                    7,588           7,563
Placed cells                    76,413          76,388
Standard-cell area              12,224 um2      12,222 um2
Block power (sign-off, TT)      90.29 mW        90.29 mW
IR drop, VDD and VSS            1.26%, 1.56%    1.26%, 1.56%
Full-load power (own, TT)       19.977 mW       19.976 mW
Idle power (own, TT)            3.165 mW        3.165 mW
Idle over full load             15.85%          15.85%
core_clk insertion delay        297.1 ps        297.1 ps
core_clk skew                   38.2 ps         38.2 ps
Trunk balance                   0.3 ps          0.3 ps
Gate enable slack               +539.6 ps       +539.6 ps
axi_clk to core_clk skew        29.9 ps         29.9 ps
SLVT share                      6.29%           6.29%
Reserved M7 tracks              0 faults        0 faults
Scan shift                      16 of 16        16 of 16
Four-state reset run            0 of 1,479      0 of 1,479
==============================  ==============  ==============

The sign-off command refuses ``--release`` together with ``--record``, so
the same views were then signed off again with ``--release``, which
applies the release bars and compares the figures with the record just
written. That run gave SIGNOFF PASS with 29 passed, the record's 20
items among them, in 49 minutes (``runs/signoff-r15-release.txt``).

The ECO put 40 hold buffers where r13's put 65. The function checks of
the run caught 28 of 30 mutants and 18 of 20 in control logic, with 98.8%
of lines and 98.2% of branches covered.

3. Worst paths
==============

The five worst setup and hold endpoints of each mode and corner, as
``make worst-paths`` prints them from r15's timing reports, are below.
They are r13's but for the hold endpoints at FF, where one window's write
data moved by under a picosecond. ``runs/r13.rst`` says what limits setup.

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
       295.1 ps  core_clk > core_clk    g_window[13].u_window        g_window[13].u_window.u_sram.u_macro -> g_window[13].u_window.remaining[5]$_SDFFE_PP0P_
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
        16.7 ps  core_clk > core_clk    g_window[4].u_window         g_window[4].u_window.incoming[20]$_DFF_P_ -> g_window[4].u_window.u_sram.u_macro
        17.0 ps  core_clk > core_clk    g_window[12].u_window        g_window[12].u_window.incoming[41]$_DFF_P_ -> g_window[12].u_window.u_sram.u_macro
        17.0 ps  ts_clk > ts_clk        u_ts_link.u_fifo             u_ts_link.u_fifo.storage[6][83]$_DFFE_PP_ -> u_ts_link.u_fifo.storage[0][124]$_DFFE_PP_
        17.2 ps  core_clk > core_clk    g_window[4].u_window         g_window[4].u_window.incoming[32]$_DFF_P_ -> g_window[4].u_window.u_sram.u_macro
        17.2 ps  core_clk > core_clk    g_window[7].u_window         g_window[7].u_window.incoming[45]$_DFF_P_ -> g_window[7].u_window.u_sram.u_macro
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
        16.7 ps  core_clk > core_clk    g_window[4].u_window         g_window[4].u_window.incoming[20]$_DFF_P_ -> g_window[4].u_window.u_sram.u_macro
        17.0 ps  core_clk > core_clk    g_window[12].u_window        g_window[12].u_window.incoming[41]$_DFF_P_ -> g_window[12].u_window.u_sram.u_macro
        17.0 ps  ts_clk > ts_clk        u_ts_link.u_fifo             u_ts_link.u_fifo.storage[6][83]$_DFFE_PP_ -> u_ts_link.u_fifo.storage[0][124]$_DFFE_PP_
        17.2 ps  core_clk > core_clk    g_window[4].u_window         g_window[4].u_window.incoming[32]$_DFF_P_ -> g_window[4].u_window.u_sram.u_macro
        17.2 ps  core_clk > core_clk    g_window[7].u_window         g_window[7].u_window.incoming[45]$_DFF_P_ -> g_window[7].u_window.u_sram.u_macro

4. Not checked
==============

The run's notes say what it estimates or leaves out: typical-only SRAM
views, static IR drop with the supply at every M9 pin shape, DRC on a
sample of the die's windows, and rtl compare points resting on random
cycles. The drc item was run twice more with other seeds, as section 5
gives.
