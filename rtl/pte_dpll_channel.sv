// ==========================================================================
// pte_dpll_channel.sv  Cascaded second-order DPLL channel
// ==========================================================================

module pte_dpll_channel (
    input  logic            clk,
    input  logic            rst,
    input  logic            take,
    input  logic            load,
    input  logic [34:0]     feedback,
    output logic            busy,
    input  logic [35:0]     est_phase,
    input  logic            est_valid,
    input  logic [8*48-1:0] line_phase,
    input  logic [7:0]      line_valid,
    input  logic [1:0]      source,
    input  logic [2:0]      line_select,
    input  logic            select_write,
    input  logic [31:0]     phase_offset,
    input  logic [15:0]     kp_ref,
    input  logic [15:0]     ki_ref,
    input  logic [15:0]     kp_out,
    input  logic [15:0]     ki_out,
    input  logic [31:0]     hold_freq,
    output logic            control_valid,
    output logic [42:0]     control_word,
    output logic            track_valid,
    output logic [31:0]     track_freq,
    output logic            in_holdover,
    output logic            holdover_entry
);

  // Edges from a take to its control word entering the output FIFO
  localparam logic [3:0] LATENCY_LIMIT = 4'd12;

  localparam logic [1:0] SOURCE_ESTIMATOR = 2'd0;
  localparam logic [1:0] SOURCE_LINE = 2'd1;

  localparam logic signed [31:0] FREQ_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] FREQ_MIN = -32'sh7FFF_FFFF - 32'sd1;
  localparam logic signed [42:0] CONTROL_MAX = {1'b0, {42{1'b1}}};
  localparam logic signed [42:0] CONTROL_MIN = {1'b1, {42{1'b0}}};

  logic [8:0] stage;

  logic [34:0] feedback_q;
  logic [35:0] est_phase_q;
  logic [31:0] phase_offset_q;
  logic [47:0] estimate_ref;

  logic selected_holdover;
  logic source_valid;
  logic [47:0] reference_phase;
  logic [47:0] reference_phase_q;
  logic hold_q;
  logic signed [31:0] hold_freq_q;
  logic fallback;
  logic in_holdover_q;

  logic signed [47:0] phase_error_wide;
  logic signed [34:0] output_error_wide;
  logic [34:0] phase_to_feedback_q;
  logic signed [31:0] error;
  logic signed [31:0] integral_error_q;
  logic signed [31:0] proportional_error_q;

  logic [15:0] proportional_gain_q;
  logic [15:0] integral_gain_q;
  logic signed [39:0] integral_high_q;
  logic signed [39:0] integral_low_q;
  logic signed [39:0] proportional_high_q;
  logic signed [39:0] proportional_low_q;

  logic signed [44:0] integral_base_q;
  logic signed [44:0] integral_sum;
  logic signed [39:0] proportional_sum;
  logic signed [40:0] proportional_term_q;
  logic signed [31:0] integral;
  logic signed [42:0] output_integral;

  logic signed [32:0] freq_sum;
  logic signed [44:0] control_sum;
  logic signed [31:0] freq_q;
  logic [47:0] phase_acc;
  logic [3:0] latency_count;

  // Saturation
  function automatic logic signed [31:0] saturate_freq(input logic signed [47:0] value);
    if (value > 48'(FREQ_MAX)) begin
      return FREQ_MAX;
    end
    if (value < 48'(FREQ_MIN)) begin
      return FREQ_MIN;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [42:0] saturate_control(input logic signed [44:0] value);
    if (value > 45'(CONTROL_MAX)) begin
      return CONTROL_MAX;
    end
    if (value < 45'(CONTROL_MIN)) begin
      return CONTROL_MIN;
    end
    return value[42:0];
  endfunction

  function automatic logic signed [39:0] scale(input logic [7:0] gain, input logic signed [31:0] value);
    logic signed [39:0] product;
    product = $signed({1'b0, gain}) * value;
    return product;
  endfunction

  // Update sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:0], take};
    end
  end

  assign busy = |stage | control_valid;

  // Word capture
  // The capture registers load on every word for the channel, taken or not,
  // because load has no reset pin term and can drive a clock gate. Their
  // contents are read only in the stages that follow a take.
  always_ff @(posedge clk) begin
    if (load) begin
      feedback_q <= feedback;
      est_phase_q <= est_phase;
      phase_offset_q <= phase_offset;
    end
  end

  // Source select
  assign estimate_ref = {{12{est_phase_q[35]}}, est_phase_q} + {{16{phase_offset_q[31]}}, phase_offset_q};
  assign selected_holdover = source[1];

  always_comb begin
    if (source == SOURCE_LINE) begin
      reference_phase = line_phase[48*line_select +: 48];
      source_valid = line_valid[line_select];
    end else begin
      reference_phase = estimate_ref;
      source_valid = (source == SOURCE_ESTIMATOR) & est_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      reference_phase_q <= reference_phase;
      hold_q <= selected_holdover | fallback | ~source_valid;
      hold_freq_q <= hold_freq;
    end
  end

  // Fall-back to holdover
  always_ff @(posedge clk) begin
    if (rst) begin
      fallback <= 1'b0;
    end else if (select_write) begin
      fallback <= 1'b0;
    end else if (stage[0] & ~selected_holdover & ~source_valid) begin
      fallback <= 1'b1;
    end
  end

  assign in_holdover = selected_holdover | fallback;

  // SELECT resets to holdover, so the edge detector starts high to keep a
  // reset from reporting a holdover entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_holdover_q <= 1'b1;
    end else begin
      in_holdover_q <= in_holdover;
    end
  end

  assign holdover_entry = in_holdover & ~in_holdover_q;

  // Loop errors
  assign phase_error_wide = reference_phase_q - phase_acc;
  assign output_error_wide = $signed(phase_to_feedback_q + {{3{freq_q[31]}}, freq_q});

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      phase_to_feedback_q <= phase_acc[34:0] - feedback_q;
    end
  end

  always_comb begin
    if (stage[1]) begin
      error = saturate_freq(phase_error_wide);
    end else begin
      error = saturate_freq(48'(output_error_wide));
    end
  end

  // Two copies of the error halve the load that each multiplier pair puts
  // on it.
  always_ff @(posedge clk) begin
    if (stage[1] | stage[5]) begin
      integral_error_q <= error;
      proportional_error_q <= error;
    end
  end

  // Gains
  // One multiplier set serves both loops, because a channel never holds
  // more than one update.
  always_ff @(posedge clk) begin
    if (load) begin
      proportional_gain_q <= kp_ref;
      integral_gain_q <= ki_ref;
    end else if (stage[3]) begin
      proportional_gain_q <= kp_out;
      integral_gain_q <= ki_out;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2] | stage[6]) begin
      integral_high_q <= scale(integral_gain_q[15:8], integral_error_q);
      integral_low_q <= scale(integral_gain_q[7:0], integral_error_q);
      proportional_high_q <= scale(proportional_gain_q[15:8], proportional_error_q);
      proportional_low_q <= scale(proportional_gain_q[7:0], proportional_error_q);
    end
  end

  // Integral paths
  // The reference integral is taken 8 bits up so that one adder serves the
  // shift of 16 (reference) and of 8 (output). Its operand is loaded a
  // cycle ahead to keep the select off the accumulate path.
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      integral_base_q <= {{5{integral[31]}}, integral, 8'd0};
    end else if (stage[6]) begin
      integral_base_q <= 45'(output_integral);
    end
  end

  assign integral_sum = integral_base_q + 45'(integral_high_q) + 45'(integral_low_q >>> 8);
  assign proportional_sum = proportional_high_q + (proportional_low_q >>> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      integral <= '0;
    end else if (stage[3]) begin
      if (hold_q) begin
        integral <= hold_freq_q;
      end else begin
        integral <= saturate_freq(48'(integral_sum >>> 8));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_integral <= '0;
    end else if (stage[7]) begin
      output_integral <= saturate_control(integral_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      proportional_term_q <= 41'(proportional_sum >>> 8);
    end else if (stage[7]) begin
      proportional_term_q <= 41'(proportional_sum);
    end
  end

  // Frequency and control word
  assign freq_sum = 33'(integral) + 33'($signed(proportional_term_q[31:0]));
  assign control_sum = 45'(output_integral) + 45'(proportional_term_q);

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      if (hold_q) begin
        freq_q <= hold_freq_q;
      end else begin
        freq_q <= saturate_freq(48'(freq_sum));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      control_word <= saturate_control(control_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= 1'b0;
      control_valid <= 1'b0;
    end else begin
      track_valid <= stage[4] & ~hold_q;
      control_valid <= stage[8];
    end
  end

  assign track_freq = freq_q;

  // Phase accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_acc <= '0;
    end else if (stage[5]) begin
      phase_acc <= phase_acc + {{16{freq_q[31]}}, freq_q};
    end
  end

  // Latency bound
  // The count is written without $past, which the simulator samples one
  // edge late for inputs and shares between instances of a module.
  always_ff @(posedge clk) begin
    if (rst) begin
      latency_count <= '0;
    end else if (take) begin
      latency_count <= 4'd1;
    end else if (busy & ~&latency_count) begin
      latency_count <= latency_count + 4'd1;
    end
  end

  feedback_to_control : assert property (@(posedge clk) disable iff (rst) busy |-> latency_count <= LATENCY_LIMIT);

  take_when_idle : assert property (@(posedge clk) disable iff (rst) take |-> ~busy);

endmodule
