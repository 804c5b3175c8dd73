// ==========================================================================
// pte_mean_divider.sv  Radix-4 floor division of a weighted sum
// ==========================================================================

module pte_mean_divider #(
    parameter int DIVIDEND_BITS = 51,
    parameter int DIVISOR_BITS = 20,
    parameter int QUOTIENT_BITS = 32
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            start,
    input  logic signed [DIVIDEND_BITS-1:0] dividend,
    input  logic        [DIVISOR_BITS-1:0]  divisor,
    output logic                            done,
    output logic signed [QUOTIENT_BITS-1:0] quotient
);

  localparam int STEPS = QUOTIENT_BITS / 2;
  localparam int HIGH_BITS = DIVISOR_BITS + 1;
  localparam int TRIAL_BITS = DIVISOR_BITS + 2;

  // The dividend is raised by divisor * 2^(QUOTIENT_BITS-1), so the division
  // runs on unsigned values. The caller keeps the quotient within its width,
  // which holds the raised dividend's top part below the divisor.
  logic [HIGH_BITS-1:0]      raised_high;
  logic [DIVISOR_BITS-1:0]   remainder;
  logic [QUOTIENT_BITS-1:0]  remaining_bits;
  logic [QUOTIENT_BITS-1:0]  digits;
  logic [DIVISOR_BITS-1:0]   divisor_once;
  logic [TRIAL_BITS-1:0]     divisor_twice;
  logic [TRIAL_BITS-1:0]     divisor_thrice;
  logic [4:0]                step_count;
  logic                      running;

  assign raised_high = HIGH_BITS'($signed(dividend[DIVIDEND_BITS-1:QUOTIENT_BITS-1]))
                     + HIGH_BITS'(divisor);

  // Radix-4 step
  logic [TRIAL_BITS-1:0] trial;
  logic [TRIAL_BITS:0]   less_once;
  logic [TRIAL_BITS:0]   less_twice;
  logic [TRIAL_BITS:0]   less_thrice;
  logic [1:0]            digit;
  logic [DIVISOR_BITS-1:0] trial_next;

  assign trial = {remainder, remaining_bits[QUOTIENT_BITS-1 -: 2]};
  assign less_once = {1'b0, trial} - {3'b0, divisor_once};
  assign less_twice = {1'b0, trial} - {1'b0, divisor_twice};
  assign less_thrice = {1'b0, trial} - {1'b0, divisor_thrice};

  always_comb begin
    if (!less_thrice[TRIAL_BITS]) begin
      digit = 2'd3;
      trial_next = DIVISOR_BITS'(less_thrice);
    end else if (!less_twice[TRIAL_BITS]) begin
      digit = 2'd2;
      trial_next = DIVISOR_BITS'(less_twice);
    end else if (!less_once[TRIAL_BITS]) begin
      digit = 2'd1;
      trial_next = DIVISOR_BITS'(less_once);
    end else begin
      digit = 2'd0;
      trial_next = DIVISOR_BITS'(trial);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      step_count <= '0;
    end else begin
      done <= running && step_count == 5'(STEPS - 1);
      if (start) begin
        running <= 1'b1;
        step_count <= '0;
      end else if (running) begin
        running <= step_count != 5'(STEPS - 1);
        step_count <= step_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= raised_high[HIGH_BITS-1:1];
      remaining_bits <= {raised_high[0], dividend[QUOTIENT_BITS-2:0]};
      divisor_once <= divisor;
      divisor_twice <= {1'b0, divisor, 1'b0};
      divisor_thrice <= TRIAL_BITS'(divisor) + {1'b0, divisor, 1'b0};
    end else if (running) begin
      remainder <= trial_next;
      remaining_bits <= remaining_bits << 2;
      digits <= {digits[QUOTIENT_BITS-3:0], digit};
    end
  end

  // Removing the raise flips the quotient's top bit
  assign quotient = {~digits[QUOTIENT_BITS-1], digits[QUOTIENT_BITS-2:0]};

endmodule
