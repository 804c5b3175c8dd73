// ==========================================================================
// pte.sv  Milkwort-PTE packet and line timing engine
// ==========================================================================

module pte #(
    parameter int DPLL_CHANNELS = 2
) (
    input  logic          ts_clk,
    input  logic          ts_rst_n,
    input  logic          ts_rec_valid,
    output logic          ts_rec_ready,
    input  logic [127:0]  ts_rec_data,

    input  logic          syn_clk,
    input  logic          syn_rst_n,
    input  logic          syn_phase_valid,
    input  logic [3:0]    syn_phase_slot,
    input  logic [34:0]   syn_phase_data,
    output logic          syn_ctrl_valid,
    output logic [2:0]    syn_ctrl_slot,
    output logic [42:0]   syn_ctrl_data,

    input  logic          s_axi_awvalid,
    output logic          s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]   s_axi_awaddr,
    input  logic [2:0]    s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          s_axi_wvalid,
    output logic          s_axi_wready,
    input  logic [31:0]   s_axi_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]    s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic          s_axi_bvalid,
    input  logic          s_axi_bready,
    output logic [1:0]    s_axi_bresp,
    input  logic          s_axi_arvalid,
    output logic          s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]   s_axi_araddr,
    input  logic [2:0]    s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic          s_axi_rvalid,
    input  logic          s_axi_rready,
    output logic [31:0]   s_axi_rdata,
    output logic [1:0]    s_axi_rresp,
    output logic          irq,

    input  logic          core_clk,
    input  logic          axi_clk,
    input  logic          core_rst_n,
    input  logic          axi_rst_n,
    input  logic          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]   scan_out
);

  localparam int N = DPLL_CHANNELS;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst;
  logic core_active_unused;
  logic core_settled;
  logic axi_rst;
  logic axi_active;
  logic axi_settled_unused;

  // The core's synchronous reset waits two cycles behind its settled
  // status, which the AXI slave reads to close its readies first
  pte_reset_sync #(
      .HOLD_STAGES (2)
  ) u_reset_core (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .clear_n   (1'b1),
      .test_mode (test_mode),
      .active    (core_active_unused),
      .settled   (core_settled),
      .rst       (core_rst)
  );

  pte_reset_sync u_reset_axi (
      .clk       (axi_clk),
      .rst_n     (axi_rst_n),
      .clear_n   (1'b1),
      .test_mode (test_mode),
      .active    (axi_active),
      .settled   (axi_settled_unused),
      .rst       (axi_rst)
  );

  // ------------------------------------------------------------------------
  // Regional clock gates
  // ------------------------------------------------------------------------

  logic [5:0] region_enable;
  logic clk_r1;
  logic clk_r2;
  logic clk_r3;
  logic clk_r4;
  logic clk_r5;
  logic clk_r6;

  pte_clock_gate u_gate_ingest (
      .clk         (core_clk),
      .enable      (region_enable[0]),
      .test_enable (test_mode),
      .gated_clk   (clk_r1)
  );

  pte_clock_gate u_gate_filter (
      .clk         (core_clk),
      .enable      (region_enable[1]),
      .test_enable (test_mode),
      .gated_clk   (clk_r2)
  );

  pte_clock_gate u_gate_estimator (
      .clk         (core_clk),
      .enable      (region_enable[2]),
      .test_enable (test_mode),
      .gated_clk   (clk_r3)
  );

  pte_clock_gate u_gate_phase (
      .clk         (core_clk),
      .enable      (region_enable[3]),
      .test_enable (test_mode),
      .gated_clk   (clk_r4)
  );

  pte_clock_gate u_gate_dpll (
      .clk         (core_clk),
      .enable      (region_enable[4]),
      .test_enable (test_mode),
      .gated_clk   (clk_r5)
  );

  pte_clock_gate u_gate_holdover (
      .clk         (core_clk),
      .enable      (region_enable[5]),
      .test_enable (test_mode),
      .gated_clk   (clk_r6)
  );

  // ------------------------------------------------------------------------
  // Registers and AXI
  // ------------------------------------------------------------------------

  logic axi_phase;
  logic request;
  logic request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic complete;
  logic response_error;
  logic [31:0] response_data;
  logic core_irq;

  logic flush_r1;
  logic flush_r2;
  logic flush_r3;
  logic [16*32-1:0] asym;

  logic [15:0] cfg_r_pkt;
  logic [15:0] cfg_r_line;
  logic [15:0] cfg_q_pkt;
  logic [15:0] cfg_q_line;
  logic [15:0] cfg_kf_pkt;
  logic [15:0] cfg_kf_line;
  logic [23:0] cfg_pkt_timeout;
  logic [23:0] cfg_line_timeout;
  logic [4:0] cfg_conv_exp;
  logic [31:0] cfg_slip_limit;
  logic [7:0] cfg_settle;
  logic [3:0] cfg_hold_log;
  logic [3:0] cfg_mean_log;

  logic est_ind_req;
  logic [4:0] est_ind_index;
  logic est_ind_ack;
  logic [91:0] est_ind_data;
  logic hold_ind_req;
  logic hold_ind_store;
  logic [7:0] hold_ind_addr;
  logic hold_ind_ack;
  logic [63:0] hold_ind_data;

  logic [N*2-1:0] source;
  logic [N*3-1:0] line_select;
  logic [N-1:0] select_write;
  logic [N*32-1:0] phase_offset;
  logic [N*16-1:0] kp_ref;
  logic [N*16-1:0] ki_ref;
  logic [N*16-1:0] kp_out;
  logic [N*16-1:0] ki_out;

  pte_axi_slave u_axi_slave (
      .clk             (axi_clk),
      .rst             (axi_rst),
      .axi_active      (axi_active),
      .core_settled    (core_settled),
      .core_rst        (core_rst),
      .s_axi_awvalid   (s_axi_awvalid),
      .s_axi_awready   (s_axi_awready),
      .s_axi_awaddr    (s_axi_awaddr[15:2]),
      .s_axi_wvalid    (s_axi_wvalid),
      .s_axi_wready    (s_axi_wready),
      .s_axi_wdata     (s_axi_wdata),
      .s_axi_bvalid    (s_axi_bvalid),
      .s_axi_bready    (s_axi_bready),
      .s_axi_bresp     (s_axi_bresp),
      .s_axi_arvalid   (s_axi_arvalid),
      .s_axi_arready   (s_axi_arready),
      .s_axi_araddr    (s_axi_araddr[15:2]),
      .s_axi_rvalid    (s_axi_rvalid),
      .s_axi_rready    (s_axi_rready),
      .s_axi_rdata     (s_axi_rdata),
      .s_axi_rresp     (s_axi_rresp),
      .irq             (irq),
      .axi_phase       (axi_phase),
      .request         (request),
      .request_write   (request_write),
      .request_address (request_address),
      .request_data    (request_data),
      .complete        (complete),
      .response_error  (response_error),
      .response_data   (response_data),
      .core_irq        (core_irq)
  );

  logic rx_pulse;
  logic drop_pulse;
  logic [16*8-1:0] win_count;
  logic [15:0] win_busy;
  logic [15:0] win_fresh;
  logic [15:0] win_min_valid;
  logic [16*64-1:0] win_min;
  logic [15:0] win_take;
  logic [45:0] est_offset;
  logic [29:0] est_freq;
  logic est_valid;
  logic est_converged;
  logic [4:0] est_emin;
  logic [7:0] line_fresh;
  logic [7:0] line_valid;
  logic [8*48-1:0] line_phase;
  logic [7:0] line_take;
  logic [7:0] slip_pulse;
  logic [8*8-1:0] slip_count;
  logic [N-1:0] track_valid;
  logic [N*32-1:0] track_freq;
  logic [N-1:0] in_holdover;
  logic [N-1:0] holdover_entry;
  logic [N*32-1:0] hold_freq;
  logic [N*16-1:0] valid_count;

  pte_regs #(
      .CHANNELS (N)
  ) u_regs (
      .clk              (core_clk),
      .rst              (core_rst),
      .axi_phase        (axi_phase),
      .request          (request),
      .request_write    (request_write),
      .request_address  (request_address),
      .request_data     (request_data),
      .complete         (complete),
      .response_error   (response_error),
      .response_data    (response_data),
      .irq              (core_irq),
      .region_enable    (region_enable),
      .flush_r1         (flush_r1),
      .flush_r2         (flush_r2),
      .flush_r3         (flush_r3),
      .rx_pulse         (rx_pulse),
      .drop_pulse       (drop_pulse),
      .asym             (asym),
      .win_count        (win_count),
      .win_busy         (win_busy),
      .win_fresh        (win_fresh),
      .win_min_valid    (win_min_valid),
      .win_min          (win_min),
      .est_offset       (est_offset),
      .est_freq         (est_freq),
      .est_valid        (est_valid),
      .est_converged    (est_converged),
      .est_emin         (est_emin),
      .cfg_r_pkt        (cfg_r_pkt),
      .cfg_r_line       (cfg_r_line),
      .cfg_q_pkt        (cfg_q_pkt),
      .cfg_q_line       (cfg_q_line),
      .cfg_kf_pkt       (cfg_kf_pkt),
      .cfg_kf_line      (cfg_kf_line),
      .cfg_pkt_timeout  (cfg_pkt_timeout),
      .cfg_line_timeout (cfg_line_timeout),
      .cfg_conv_exp     (cfg_conv_exp),
      .est_ind_req      (est_ind_req),
      .est_ind_index    (est_ind_index),
      .est_ind_ack      (est_ind_ack),
      .est_ind_data     (est_ind_data),
      .cfg_slip_limit   (cfg_slip_limit),
      .cfg_settle       (cfg_settle),
      .slip_pulse       (slip_pulse),
      .slip_count       (slip_count),
      .line_valid       (line_valid),
      .source           (source),
      .line_select      (line_select),
      .select_write     (select_write),
      .phase_offset     (phase_offset),
      .kp_ref           (kp_ref),
      .ki_ref           (ki_ref),
      .kp_out           (kp_out),
      .ki_out           (ki_out),
      .in_holdover      (in_holdover),
      .holdover_entry   (holdover_entry),
      .cfg_hold_log     (cfg_hold_log),
      .cfg_mean_log     (cfg_mean_log),
      .hold_freq        (hold_freq),
      .valid_count      (valid_count),
      .hold_ind_req     (hold_ind_req),
      .hold_ind_store   (hold_ind_store),
      .hold_ind_addr    (hold_ind_addr),
      .hold_ind_ack     (hold_ind_ack),
      .hold_ind_data    (hold_ind_data)
  );

  // ------------------------------------------------------------------------
  // Record path
  // ------------------------------------------------------------------------

  logic rec_valid;
  logic [127:0] rec_data;
  logic sample_valid;
  logic [3:0] sample_port;
  logic [63:0] sample_data;

  pte_ts_link u_ts_link (
      .ts_clk        (ts_clk),
      .ts_rst_n      (ts_rst_n),
      .core_clk      (clk_r1),
      .core_rst_n    (core_rst_n),
      .test_mode     (test_mode),
      .ts_rec_valid  (ts_rec_valid),
      .ts_rec_ready  (ts_rec_ready),
      .ts_rec_data   (ts_rec_data),
      .ingest_enable (region_enable[0]),
      .flush         (flush_r1),
      .rec_valid     (rec_valid),
      .rec_data      (rec_data)
  );

  pte_ingest u_ingest (
      .clk          (clk_r1),
      .rst          (core_rst),
      .flush        (flush_r1),
      .rec_valid    (rec_valid),
      .rec_data     (rec_data),
      .asym         (asym),
      .sample_valid (sample_valid),
      .sample_port  (sample_port),
      .sample_data  (sample_data),
      .rx_pulse     (rx_pulse),
      .drop_pulse   (drop_pulse)
  );

  for (genvar i = 0; i < 16; i++) begin : g_window
    pte_filter_window #(
        .PORT (i)
    ) u_window (
        .clk          (clk_r2),
        .rst          (core_rst),
        .flush        (flush_r2),
        .sample_valid (sample_valid & (sample_port == 4'(i))),
        .sample_data  (sample_data),
        .take         (win_take[i]),
        .fresh        (win_fresh[i]),
        .busy         (win_busy[i]),
        .min_valid    (win_min_valid[i]),
        .min_sample   (win_min[64*i +: 64]),
        .count        (win_count[8*i +: 8])
    );
  end

  // ------------------------------------------------------------------------
  // Estimator
  // ------------------------------------------------------------------------

  pte_estimator u_estimator (
      .clk              (clk_r3),
      .rst              (core_rst),
      .flush            (flush_r3),
      .win_fresh        (win_fresh),
      .win_busy         (win_busy),
      .win_min          (win_min),
      .win_take         (win_take),
      .line_fresh       (line_fresh),
      .line_valid       (line_valid),
      .line_phase       (line_phase),
      .line_take        (line_take),
      .cfg_r_pkt        (cfg_r_pkt),
      .cfg_r_line       (cfg_r_line),
      .cfg_q_pkt        (cfg_q_pkt),
      .cfg_q_line       (cfg_q_line),
      .cfg_kf_pkt       (cfg_kf_pkt),
      .cfg_kf_line      (cfg_kf_line),
      .cfg_pkt_timeout  (cfg_pkt_timeout),
      .cfg_line_timeout (cfg_line_timeout),
      .cfg_conv_exp     (cfg_conv_exp),
      .est_offset       (est_offset),
      .est_freq         (est_freq),
      .est_valid        (est_valid),
      .est_converged    (est_converged),
      .est_emin         (est_emin),
      .ind_req          (est_ind_req),
      .ind_index        (est_ind_index),
      .ind_ack          (est_ind_ack),
      .ind_data         (est_ind_data)
  );

  // ------------------------------------------------------------------------
  // Synthesizer path
  // ------------------------------------------------------------------------

  logic phase_valid;
  logic phase_pending;
  logic phase_ready;
  logic [3:0] phase_slot;
  logic [34:0] phase_data;
  logic ctrl_valid;
  logic [2:0] ctrl_slot;
  logic [42:0] ctrl_data;

  pte_syn_link u_syn_link (
      .syn_clk         (syn_clk),
      .syn_rst_n       (syn_rst_n),
      .core_clk        (clk_r4),
      .core_rst_n      (core_rst_n),
      .test_mode       (test_mode),
      .syn_phase_valid (syn_phase_valid),
      .syn_phase_slot  (syn_phase_slot),
      .syn_phase_data  (syn_phase_data),
      .syn_ctrl_valid  (syn_ctrl_valid),
      .syn_ctrl_slot   (syn_ctrl_slot),
      .syn_ctrl_data   (syn_ctrl_data),
      .phase_valid     (phase_valid),
      .phase_pending   (phase_pending),
      .phase_ready     (phase_ready),
      .phase_slot      (phase_slot),
      .phase_data      (phase_data),
      .ctrl_valid      (ctrl_valid),
      .ctrl_slot       (ctrl_slot),
      .ctrl_data       (ctrl_data)
  );

  // Slots 0 to 7 are line references. The DPLL bank is always ready for
  // them, so its busy logic stays off this path.
  pte_line_phase u_line_phase (
      .clk              (clk_r4),
      .rst              (core_rst),
      .word_valid       (phase_valid & ~phase_slot[3]),
      .word_pending     (phase_pending & ~phase_slot[3]),
      .word_slot        (phase_slot[2:0]),
      .word_data        (phase_data),
      .cfg_slip_limit   (cfg_slip_limit),
      .cfg_settle       (cfg_settle),
      .cfg_line_timeout (cfg_line_timeout),
      .line_fresh       (line_fresh),
      .line_valid       (line_valid),
      .line_phase       (line_phase),
      .line_take        (line_take),
      .slip_pulse       (slip_pulse),
      .slip_count       (slip_count)
  );

  // The estimator counts as invalid while its region is off
  pte_dpll_bank #(
      .CHANNELS (N)
  ) u_dpll_bank (
      .clk            (clk_r5),
      .rst            (core_rst),
      .phase_valid    (phase_valid),
      .phase_pending  (phase_pending),
      .phase_ready    (phase_ready),
      .phase_slot     (phase_slot),
      .phase_data     (phase_data),
      .est_phase      (est_offset[45:10]),
      .est_valid      (est_valid & region_enable[2]),
      .line_phase     (line_phase),
      .line_valid     (line_valid),
      .source         (source),
      .line_select    (line_select),
      .select_write   (select_write),
      .phase_offset   (phase_offset),
      .kp_ref         (kp_ref),
      .ki_ref         (ki_ref),
      .kp_out         (kp_out),
      .ki_out         (ki_out),
      .hold_freq      (hold_freq),
      .ctrl_valid     (ctrl_valid),
      .ctrl_slot      (ctrl_slot),
      .ctrl_data      (ctrl_data),
      .track_valid    (track_valid),
      .track_freq     (track_freq),
      .in_holdover    (in_holdover),
      .holdover_entry (holdover_entry)
  );

  pte_holdover #(
      .CHANNELS (N)
  ) u_holdover (
      .clk            (clk_r6),
      .rst            (core_rst),
      .track_valid    (track_valid),
      .track_freq     (track_freq),
      .in_holdover    (in_holdover),
      .holdover_entry (holdover_entry),
      .cfg_hold_log   (cfg_hold_log),
      .cfg_mean_log   (cfg_mean_log),
      .hold_freq      (hold_freq),
      .valid_count    (valid_count),
      .ind_req        (hold_ind_req),
      .ind_store      (hold_ind_store),
      .ind_addr       (hold_ind_addr),
      .ind_ack        (hold_ind_ack),
      .ind_data       (hold_ind_data)
  );

endmodule
