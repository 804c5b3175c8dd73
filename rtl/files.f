rtl/pte_pkg.sv
rtl/pte_sync.sv
rtl/pte_reset_sync.sv
rtl/pte_clock_gate.sv
rtl/pte_async_fifo.sv
rtl/pte_ts_link.sv
rtl/pte_ingest.sv
rtl/pte_sram_window.sv
rtl/pte_filter_window.sv
rtl/pte_sram_state.sv
rtl/pte_divider.sv
rtl/pte_mean_divider.sv
rtl/pte_combiner.sv
rtl/pte_estimator.sv
rtl/pte_line_phase.sv
rtl/pte_dpll_channel.sv
rtl/pte_dpll_bank.sv
rtl/pte_sram_holdover.sv
rtl/pte_holdover.sv
rtl/pte_syn_link.sv
rtl/pte_regs.sv
rtl/pte_axi_slave.sv
rtl/pte.sv
