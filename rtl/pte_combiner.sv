// ==========================================================================
// pte_combiner.sv  Inverse-variance combination of the estimator inputs
// ==========================================================================

module pte_combiner (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,
    input  logic        visit_live,
    input  logic [4:0]  visit_index,
    input  logic        visit_valid,
    input  logic [45:0] visit_offset,
    input  logic [31:0] visit_drift,
    input  logic [29:0] visit_freq,
    input  logic [4:0]  visit_exponent,
    input  logic [4:0]  cfg_conv_exp,
    output logic [45:0] est_offset,
    output logic [29:0] est_freq,
    output logic        est_valid,
    output logic        est_converged,
    output logic [4:0]  est_emin
);

  localparam logic [4:0] LAST_INDEX = 5'd23;
  localparam logic [4:0] PACKET_INPUTS = 5'd16;

  localparam logic signed [31:0] DEVIATION_MAX = {1'b0, {31{1'b1}}};
  localparam logic signed [31:0] DEVIATION_MIN = {1'b1, {31{1'b0}}};

  logic [45:0] combined;
  logic [4:0]  best_exponent;

  // ------------------------------------------------------------------------
  // Deviation and weight
  // ------------------------------------------------------------------------

  // The visit arrives from the write-back registers of the estimator
  logic        live_1;
  logic [4:0]  index_1;
  logic        valid_1;
  logic [45:0] offset_1;
  logic [31:0] drift_1;
  logic [29:0] freq_1;
  logic [4:0]  exponent_1;

  assign live_1 = visit_live;
  assign index_1 = visit_index;
  assign valid_1 = visit_valid;
  assign offset_1 = visit_offset;
  assign drift_1 = visit_drift;
  assign freq_1 = visit_freq;
  assign exponent_1 = visit_exponent;

  logic signed [45:0] deviation_wide;
  logic signed [31:0] deviation;
  logic signed [5:0]  exponent_excess;
  logic [3:0]         weight_shift;
  logic               last_1;

  assign deviation_wide = $signed(offset_1 + {{14{drift_1[31]}}, drift_1} - combined);
  assign exponent_excess = $signed({1'b0, exponent_1}) - $signed({1'b0, best_exponent});
  assign last_1 = live_1 && index_1 == LAST_INDEX;

  always_comb begin
    if (deviation_wide > 46'(DEVIATION_MAX)) begin
      deviation = DEVIATION_MAX;
    end else if (deviation_wide < 46'(DEVIATION_MIN)) begin
      deviation = DEVIATION_MIN;
    end else begin
      deviation = deviation_wide[31:0];
    end
    if (exponent_excess <= 0) begin
      weight_shift = 4'd15;
    end else if (exponent_excess >= 15) begin
      weight_shift = 4'd0;
    end else begin
      weight_shift = 4'(6'sd15 - exponent_excess);
    end
  end

  // ------------------------------------------------------------------------
  // Best exponent of the frame
  // ------------------------------------------------------------------------

  logic [4:0] frame_exponent;
  logic [4:0] frame_exponent_next;

  always_comb begin
    frame_exponent_next = frame_exponent;
    if (live_1 && valid_1 && exponent_1 < frame_exponent) begin
      frame_exponent_next = exponent_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      frame_exponent <= 5'd31;
      best_exponent <= '0;
    end else if (last_1) begin
      frame_exponent <= 5'd31;
      best_exponent <= frame_exponent_next;
    end else begin
      frame_exponent <= frame_exponent_next;
    end
  end

  // ------------------------------------------------------------------------
  // Weighted sums
  // ------------------------------------------------------------------------

  logic                live_2;
  logic                first_2;
  logic                last_2;
  logic                packet_2;
  logic                valid_2;
  logic signed [31:0]  deviation_2;
  logic signed [29:0]  freq_2;
  logic [3:0]          shift_2;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      live_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      live_2 <= live_1;
      last_2 <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= index_1 == '0;
    packet_2 <= index_1 < PACKET_INPUTS;
    valid_2 <= valid_1;
    deviation_2 <= deviation;
    freq_2 <= freq_1;
    shift_2 <= weight_shift;
  end

  logic signed [50:0] offset_sum;
  logic signed [49:0] freq_sum;
  logic [19:0]        offset_weight;
  logic [19:0]        freq_weight;
  logic               offset_counts;
  logic               freq_counts;

  assign offset_counts = valid_2 && packet_2;
  assign freq_counts = valid_2;

  always_ff @(posedge clk) begin
    if (live_2) begin
      offset_sum <= (first_2 ? '0 : offset_sum)
                  + (offset_counts ? 51'(deviation_2) <<< shift_2 : '0);
      freq_sum <= (first_2 ? '0 : freq_sum)
                + (freq_counts ? 50'(freq_2) <<< shift_2 : '0);
      offset_weight <= (first_2 ? '0 : offset_weight)
                     + (offset_counts ? 20'd1 << shift_2 : '0);
      freq_weight <= (first_2 ? '0 : freq_weight)
                   + (freq_counts ? 20'd1 << shift_2 : '0);
    end
  end

  // ------------------------------------------------------------------------
  // Frame divisions
  // ------------------------------------------------------------------------

  logic               sums_latched;
  logic               offset_done;
  logic               freq_done;
  logic signed [31:0] offset_mean;
  logic signed [29:0] freq_mean;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sums_latched <= 1'b0;
    end else begin
      sums_latched <= last_2;
    end
  end

  pte_mean_divider #(
    .DIVIDEND_BITS (51),
    .DIVISOR_BITS  (20),
    .QUOTIENT_BITS (32)
  ) u_offset_divider (
    .clk      (clk),
    .rst      (rst || flush),
    .start    (sums_latched),
    .dividend (offset_sum),
    .divisor  (offset_weight),
    .done     (offset_done),
    .quotient (offset_mean)
  );

  pte_mean_divider #(
    .DIVIDEND_BITS (50),
    .DIVISOR_BITS  (20),
    .QUOTIENT_BITS (30)
  ) u_freq_divider (
    .clk      (clk),
    .rst      (rst || flush),
    .start    (sums_latched),
    .dividend (freq_sum),
    .divisor  (freq_weight),
    .done     (freq_done),
    .quotient (freq_mean)
  );

  // ------------------------------------------------------------------------
  // Results, applied at the next frame boundary
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RESULT_IDLE,
    RESULT_DIVIDING,
    RESULT_READY
  } result_state_t;

  result_state_t result_state;
  logic          offset_present;
  logic          freq_present;
  logic [45:0]   offset_result;
  logic [45:0]   frame_base;
  logic [29:0]   freq_result;

  // The frame's mean deviation is taken from the combined offset that its
  // own sums used, which the result of an earlier frame may replace before
  // this division ends.
  always_ff @(posedge clk) begin
    if (last_1) begin
      frame_base <= combined;
    end
    if (sums_latched) begin
      offset_present <= offset_weight != '0;
      freq_present <= freq_weight != '0;
    end
    if (offset_done) begin
      offset_result <= frame_base + {{14{offset_mean[31]}}, offset_mean};
    end
    if (freq_done) begin
      freq_result <= freq_mean;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      result_state <= RESULT_IDLE;
      combined <= '0;
      est_freq <= '0;
      est_valid <= 1'b0;
      est_converged <= 1'b0;
    end else begin
      case (result_state)
        RESULT_IDLE: begin
          if (sums_latched) begin
            result_state <= RESULT_DIVIDING;
          end
        end
        RESULT_DIVIDING: begin
          if (offset_done) begin
            result_state <= RESULT_READY;
          end
        end
        default: begin
          if (last_1) begin
            result_state <= RESULT_IDLE;
            est_valid <= offset_present;
            if (offset_present) begin
              combined <= offset_result;
            end
            if (freq_present) begin
              est_freq <= freq_result;
            end
          end
        end
      endcase
      est_converged <= est_valid && best_exponent <= cfg_conv_exp;
    end
  end

  assign est_offset = combined;
  assign est_emin = best_exponent;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // One combined result for every frame's sums, in force before the next
  // frame's sums are latched
  assert property (@(posedge clk) disable iff (rst || flush)
    sums_latched |-> result_state == RESULT_IDLE);

  assert property (@(posedge clk) disable iff (rst || flush)
    last_1 |-> result_state != RESULT_DIVIDING);

  assert property (@(posedge clk) disable iff (rst || flush)
    offset_done |-> result_state == RESULT_DIVIDING && freq_done == 1'b0);

endmodule
