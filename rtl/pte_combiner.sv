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

  logic signed [45:0] deviation;
  logic signed [5:0]  exponent_excess;
  logic [3:0]         weight_shift;
  logic               last_1;

  assign deviation = $signed(offset_1 + {{14{drift_1[31]}}, drift_1} - combined);
  assign exponent_excess = $signed({1'b0, exponent_1}) - $signed({1'b0, best_exponent});
  assign last_1 = live_1 && index_1 == LAST_INDEX;

  always_comb begin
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
  logic signed [45:0]  deviation_2;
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

  // 16 deviations of 46 bits, each weighted by up to 2^15
  logic signed [64:0] offset_sum;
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
                  + (offset_counts ? 65'(deviation_2) <<< shift_2 : '0);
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
  logic               offset_start;
  logic               offset_done;
  logic               freq_done;
  logic signed [33:0] offset_mean;
  logic signed [29:0] freq_mean;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sums_latched <= 1'b0;
      offset_start <= 1'b0;
    end else begin
      sums_latched <= last_2;
      offset_start <= sums_latched;
    end
  end

  // Quotient range
  // The offset sum is held to [-2^32 W, 2^32 W - 1] before the division.
  // A quotient beyond that saturates the step in any case, since the step
  // that is subtracted from it lies within 32 bits.
  logic signed [52:0] sum_limit;
  logic signed [51:0] offset_dividend;
  logic [19:0]        offset_divisor;

  assign sum_limit = $signed({1'b0, offset_weight, 32'd0});

  always_ff @(posedge clk) begin
    if (sums_latched) begin
      offset_divisor <= offset_weight;
      if (offset_sum >= 65'(sum_limit)) begin
        offset_dividend <= 52'(sum_limit - 53'sd1);
      end else if (offset_sum < -65'(sum_limit)) begin
        offset_dividend <= 52'(-sum_limit);
      end else begin
        offset_dividend <= offset_sum[51:0];
      end
    end
  end

  pte_mean_divider #(
    .DIVIDEND_BITS (52),
    .DIVISOR_BITS  (20),
    .QUOTIENT_BITS (34)
  ) u_offset_divider (
    .clk      (clk),
    .rst      (rst || flush),
    .start    (offset_start),
    .dividend (offset_dividend),
    .divisor  (offset_divisor),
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
  logic [31:0]   last_step;
  logic [31:0]   step_result;
  logic [29:0]   freq_result;
  logic          step_now;

  localparam logic signed [34:0] STEP_MAX = 35'sh0_7FFF_FFFF;
  localparam logic signed [34:0] STEP_MIN = -35'sh0_8000_0000;

  // A frame's sums were taken against the C in force during the frame, and
  // its result is applied one frame later, after C has taken the previous
  // frame's step. That step is taken off the quotient, so the result steps
  // from the C in force and C follows one iteration.
  logic signed [34:0] step_wide;

  assign step_wide = 35'(offset_mean) - 35'($signed(last_step));
  assign step_now = last_1 && result_state == RESULT_READY && offset_present;

  always_ff @(posedge clk) begin
    if (sums_latched) begin
      offset_present <= offset_weight != '0;
      freq_present <= freq_weight != '0;
    end
    if (offset_done) begin
      if (step_wide > STEP_MAX) begin
        step_result <= STEP_MAX[31:0];
      end else if (step_wide < STEP_MIN) begin
        step_result <= STEP_MIN[31:0];
      end else begin
        step_result <= step_wide[31:0];
      end
    end
    if (freq_done) begin
      freq_result <= freq_mean;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      result_state <= RESULT_IDLE;
      combined <= '0;
      last_step <= '0;
      est_freq <= '0;
      est_valid <= 1'b0;
      est_converged <= 1'b0;
    end else begin
      if (last_1) begin
        last_step <= step_now ? step_result : '0;
      end
      if (step_now) begin
        combined <= combined + {{14{step_result[31]}}, step_result};
      end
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
