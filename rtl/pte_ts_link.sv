// ==========================================================================
// pte_ts_link.sv  Timestamp record link into the core clock
// ==========================================================================

module pte_ts_link (
    input  logic         ts_clk,
    input  logic         ts_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         test_mode,
    input  logic         ts_rec_valid,
    output logic         ts_rec_ready,
    input  logic [127:0] ts_rec_data,
    input  logic         ingest_enable,
    input  logic         flush,
    output logic         rec_valid,
    output logic [127:0] rec_data
);

  // ------------------------------------------------------------------------
  // Resets of both sides
  // ------------------------------------------------------------------------

  logic ts_active;
  logic core_active;
  logic ts_reset_unused;
  logic ts_settled_unused;
  logic core_reset_unused;
  logic core_settled_unused;

  pte_reset_sync u_reset_ts_side (
    .clk       (ts_clk),
    .rst_n     (ts_rst_n),
    .clear_n   (core_rst_n),
    .test_mode (test_mode),
    .active    (ts_active),
    .settled   (ts_settled_unused),
    .rst       (ts_reset_unused)
  );

  pte_reset_sync u_reset_core_side (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear_n   (ts_rst_n),
    .test_mode (test_mode),
    .active    (core_active),
    .settled   (core_settled_unused),
    .rst       (core_reset_unused)
  );

  // ------------------------------------------------------------------------
  // Record FIFO
  // ------------------------------------------------------------------------

  logic ingest_running;
  logic fifo_ready;

  pte_sync u_enable_sync (
    .clk      (ts_clk),
    .data_in  (ingest_enable),
    .data_out (ingest_running)
  );

  // While the ingest region is off, records are accepted and dropped
  assign ts_rec_ready = ts_active && (!ingest_running || fifo_ready);

  pte_async_fifo #(
    .WIDTH (128),
    .DEPTH (8)
  ) u_fifo (
    .write_clk    (ts_clk),
    .write_active (ts_active),
    .write_enable (ts_rec_valid && ingest_running),
    .write_data   (ts_rec_data),
    .write_ready  (fifo_ready),
    .read_clk     (core_clk),
    .read_active  (core_active),
    .read_flush   (flush),
    .read_ready   (1'b1),
    .read_valid   (rec_valid),
    .read_data    (rec_data)
  );

endmodule
