// ==========================================================================
// pte_reset_sync.sv  Reset synchronizer with a second clearing pin
// ==========================================================================

module pte_reset_sync #(
    parameter int HOLD_STAGES = 0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic clear_n,
    input  logic test_mode,
    output logic active,
    output logic settled,
    output logic rst
);

  logic clear_all_n;
  logic release_first;
  logic release_second;
  logic released;
  logic settle_first;
  logic settle_second;
  logic [HOLD_STAGES:0] hold;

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

  // The pin bypass feeds the first settle flop alone, which it reaches as
  // a synchronizer's first stage does
  assign released = test_mode ? rst_n : release_second;

  // Two plain flops between the synchronizer and the synchronous reset, so a
  // release near an edge never resets only part of a register
  always_ff @(posedge clk) begin
    settle_first <= released;
    settle_second <= settle_first;
  end

  // Hold stages delay the synchronous reset behind the settled status, so
  // that a partner domain can close its ports first
  assign hold[0] = settle_second;

  for (genvar stage = 1; stage <= HOLD_STAGES; stage++) begin : g_hold
    always_ff @(posedge clk) begin
      hold[stage] <= hold[stage-1];
    end
  end

  // Ports close at once on a reset and open with the end of the synchronous
  // reset. The pin bypass stays out of this path, so that a reset pin
  // reaches logic only through the cleared stages.
  assign active = release_second && hold[HOLD_STAGES];

  // Settled status, which changes on clock edges only
  assign settled = hold[0];

  // The synchronous reset is taken from the last plain flop in both modes.
  // A pin path into it would reach every load enable behind the reset, and
  // synthesis leaves such enables without a clock gate.
  assign rst = !hold[HOLD_STAGES];

endmodule
