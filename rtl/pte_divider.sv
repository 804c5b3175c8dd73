// ==========================================================================
// pte_divider.sv  Pipelined Kalman gain division by reciprocal
// ==========================================================================

module pte_divider (
    input  logic        clk,
    input  logic [42:0] numerator,
    input  logic [43:0] denominator,
    output logic [15:0] quotient
);

  // Seed of 2^26 / divisor over 256 intervals of the normalized divisor,
  // rounded to the interval's harmonic middle. With one Newton step folded
  // into the product, the first quotient is within one of the exact value
  // for every divisor and numerator.
  function automatic logic [11:0] reciprocal_seed(input int interval);
    longint width;
    width = 64'd65663 + 64'd256 * longint'(interval);
    return 12'((64'd268435456 + width) / (64'd2 * width));
  endfunction

  logic [11:0] seed_table [256];

  for (genvar interval = 0; interval < 256; interval++) begin : g_seed
    assign seed_table[interval] = reciprocal_seed(interval);
  end

  // ------------------------------------------------------------------------
  // Normalization
  // ------------------------------------------------------------------------

  logic [42:0] numerator_1;
  logic [43:0] denominator_1;
  logic [5:0]  denominator_msb;
  logic        zero_1;

  always_ff @(posedge clk) begin
    numerator_1 <= numerator;
    denominator_1 <= denominator;
    zero_1 <= denominator == '0;
    denominator_msb <= '0;
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      if (denominator[bit_index]) begin
        denominator_msb <= 6'(bit_index);
      end
    end
  end

  logic [15:0] dividend_2;
  logic [15:0] divisor_2;
  logic        zero_2;
  logic [5:0]  right_shift;
  logic [3:0]  left_shift;

  assign right_shift = denominator_msb - 6'd15;
  assign left_shift = 4'(6'd15 - denominator_msb);

  always_ff @(posedge clk) begin
    zero_2 <= zero_1;
    if (denominator_msb >= 6'd15) begin
      dividend_2 <= 16'(numerator_1 >> right_shift);
      divisor_2 <= 16'(denominator_1 >> right_shift);
    end else begin
      dividend_2 <= numerator_1[15:0] << left_shift;
      divisor_2 <= denominator_1[15:0] << left_shift;
    end
  end

  // ------------------------------------------------------------------------
  // Reciprocal seed and Newton step
  // ------------------------------------------------------------------------

  logic [15:0] dividend_3;
  logic [15:0] divisor_3;
  logic [11:0] seed;
  logic        zero_3;

  always_ff @(posedge clk) begin
    dividend_3 <= dividend_2;
    divisor_3 <= divisor_2;
    zero_3 <= zero_2;
    seed <= seed_table[divisor_2[14:7]];
  end

  logic        [15:0] dividend_4;
  logic        [15:0] divisor_4;
  logic        [26:0] scaled;
  logic signed [18:0] seed_error;
  logic               zero_4;

  always_ff @(posedge clk) begin
    dividend_4 <= dividend_3;
    divisor_4 <= divisor_3;
    zero_4 <= zero_3;
    scaled <= 27'(dividend_3) * 27'(seed);
    seed_error <= 19'(28'(divisor_3) * 28'(seed));
  end

  // Products of the scaled dividend and the seed error, in two halves
  logic        [18:0] scaled_top;
  logic signed [14:0] error_top;
  logic        [15:0] dividend_5;
  logic        [15:0] divisor_5;
  logic        [26:0] scaled_5;
  logic        [26:0] step_low;
  logic signed [25:0] step_high;
  logic               zero_5;

  assign scaled_top = scaled[26:8];
  assign error_top = 15'(seed_error >>> 4);

  always_ff @(posedge clk) begin
    dividend_5 <= dividend_4;
    divisor_5 <= divisor_4;
    scaled_5 <= scaled;
    zero_5 <= zero_4;
    step_low <= 27'(scaled_top) * 27'(error_top[7:0]);
    step_high <= $signed({7'd0, scaled_top}) * 26'($signed(error_top[14:8]));
  end

  // ------------------------------------------------------------------------
  // First quotient
  // ------------------------------------------------------------------------

  logic signed [42:0] estimate_wide;
  logic        [16:0] estimate;
  logic        [15:0] dividend_6;
  logic        [15:0] divisor_6;
  logic               zero_6;

  assign estimate_wide = $signed({2'd0, scaled_5, 14'd0})
                       - $signed(43'(step_high) <<< 8)
                       - $signed({16'd0, step_low});

  always_ff @(posedge clk) begin
    estimate <= 17'(estimate_wide >>> 24);
    dividend_6 <= dividend_5;
    divisor_6 <= divisor_5;
    zero_6 <= zero_5;
  end

  // ------------------------------------------------------------------------
  // Remainder and correction
  // ------------------------------------------------------------------------

  logic [24:0] back_low;
  logic [24:0] back_high;
  logic [16:0] estimate_7;
  logic [15:0] dividend_7;
  logic [15:0] divisor_7;
  logic        zero_7;

  always_ff @(posedge clk) begin
    back_low <= 25'(estimate) * 25'(divisor_6[7:0]);
    back_high <= 25'(estimate) * 25'(divisor_6[15:8]);
    estimate_7 <= estimate;
    dividend_7 <= dividend_6;
    divisor_7 <= divisor_6;
    zero_7 <= zero_6;
  end

  logic signed [18:0] remainder;
  logic        [16:0] estimate_8;
  logic        [15:0] divisor_8;
  logic               zero_8;


  always_ff @(posedge clk) begin
    remainder <= 19'($signed({2'd0, dividend_7, 16'd0})
                   - $signed({1'd0, back_high, 8'd0})
                   - $signed({9'd0, back_low}));
    estimate_8 <= estimate_7;
    divisor_8 <= divisor_7;
    zero_8 <= zero_7;
  end

  logic [16:0] corrected;

  always_comb begin
    if (remainder < 0) begin
      corrected = estimate_8 - 17'd1;
    end else if (remainder >= $signed({3'd0, divisor_8})) begin
      corrected = estimate_8 + 17'd1;
    end else begin
      corrected = estimate_8;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_8) begin
      quotient <= '0;
    end else if (corrected[16]) begin
      quotient <= 16'hFFFF;
    end else begin
      quotient <= corrected[15:0];
    end
  end

endmodule
