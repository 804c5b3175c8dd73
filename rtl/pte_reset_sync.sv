// ==========================================================================
// pte_reset_sync.sv  Reset synchronizer with a second clearing pin
// ==========================================================================

module pte_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic clear_n,
    input  logic test_mode,
    output logic active,
    output logic rst
);

  logic clear_all_n;
  logic release_first;
  logic release_second;
  logic released;
  logic settle_first;
  logic settle_second;

  // Scan test drives every reset from its own pin
  assign clear_all_n = test_mode ? rst_n : rst_n && clear_n;

  always_ff @(posedge clk or negedge clear_all_n) begin
    if (!clear_all_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  assign released = test_mode ? rst_n : release_second;

  // Two plain flops between the synchronizer and the synchronous reset, so a
  // release near an edge never resets only part of a register
  always_ff @(posedge clk) begin
    settle_first <= released;
    settle_second <= settle_first;
  end

  // Ports close at once on a reset and open with the end of the synchronous
  // reset
  assign active = released && settle_second;

  // The synchronous reset is taken from the settle flop in both modes. A pin
  // path into it would reach every load enable behind the reset, and
  // synthesis leaves such enables without a clock gate. In scan test the
  // settle flops follow the bypassed pin two edges late.
  assign rst = !settle_second;

endmodule
