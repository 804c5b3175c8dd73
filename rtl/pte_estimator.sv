// ==========================================================================
// pte_estimator.sv  Kalman-style estimator of the 24 timing inputs
// ==========================================================================

module pte_estimator (
    input  logic              clk,
    input  logic              rst,
    input  logic              flush,
    input  logic [15:0]       win_fresh,
    input  logic [15:0]       win_busy,
    input  logic [16*64-1:0]  win_min,
    output logic [15:0]       win_take,
    input  logic [7:0]        line_fresh,
    input  logic [7:0]        line_valid,
    input  logic [8*48-1:0]   line_phase,
    output logic [7:0]        line_take,
    input  logic [15:0]       cfg_r_pkt,
    input  logic [15:0]       cfg_r_line,
    input  logic [15:0]       cfg_q_pkt,
    input  logic [15:0]       cfg_q_line,
    input  logic [15:0]       cfg_kf_pkt,
    input  logic [15:0]       cfg_kf_line,
    input  logic [23:0]       cfg_pkt_timeout,
    input  logic [23:0]       cfg_line_timeout,
    input  logic [4:0]        cfg_conv_exp,
    output logic [45:0]       est_offset,
    output logic [29:0]       est_freq,
    output logic              est_valid,
    output logic              est_converged,
    output logic [4:0]        est_emin,
    input  logic              ind_req,
    input  logic [4:0]        ind_index,
    output logic              ind_ack,
    output logic [91:0]       ind_data
);

  localparam int INPUTS = 24;
  localparam int READ_STAGE = 3;
  localparam int WRITE_STAGE = 20;

  // Edges from the state read to its write-back, at most 20 by requirement
  localparam int STATE_LOOP = WRITE_STAGE - READ_STAGE;

  localparam logic [23:0] ELAPSED_MAX = '1;

  function automatic logic [41:0] variance_value(input logic [15:0] code);
    return 42'(code[10:0]) << code[15:11];
  endfunction

  function automatic logic [4:0] highest_bit_24(input logic [23:0] value);
    logic [4:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [5:0] highest_bit_43(input logic [42:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 43; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  // ------------------------------------------------------------------------
  // Frame slot
  // ------------------------------------------------------------------------

  logic              running;
  logic [INPUTS-1:0] slot_select;
  logic [4:0]        slot_index;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      running <= 1'b0;
      slot_select <= INPUTS'(1);
      slot_index <= '0;
    end else begin
      running <= 1'b1;
      if (running) begin
        slot_select <= {slot_select[INPUTS-2:0], slot_select[INPUTS-1]};
        slot_index <= (slot_index == 5'(INPUTS - 1)) ? 5'd0 : slot_index + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Elapsed counts
  // ------------------------------------------------------------------------

  logic [INPUTS-1:0] initialized;
  logic [23:0]       elapsed_count [INPUTS];
  logic [23:0]       elapsed_selected;

  always_comb begin
    elapsed_selected = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      if (slot_select[input_index]) begin
        elapsed_selected = elapsed_selected | elapsed_count[input_index];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Visit pipeline control
  // ------------------------------------------------------------------------

  logic       live        [1:WRITE_STAGE-1];
  logic [4:0] index       [1:WRITE_STAGE-1];
  logic       alive       [2:8];
  logic       update      [9:WRITE_STAGE-1];
  logic       initialize  [9:WRITE_STAGE-1];
  logic       keep        [9:WRITE_STAGE-1];
  logic       usable      [9:WRITE_STAGE-1];

  logic        initialized_1;
  logic [23:0] elapsed_1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int stage = 1; stage < WRITE_STAGE; stage++) begin
        live[stage] <= 1'b0;
      end
    end else begin
      live[1] <= running;
      for (int stage = 2; stage < WRITE_STAGE; stage++) begin
        live[stage] <= live[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    index[1] <= slot_index;
    initialized_1 <= |(slot_select & initialized);
    elapsed_1 <= elapsed_selected;
    for (int stage = 2; stage < WRITE_STAGE; stage++) begin
      index[stage] <= index[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: elapsed count and timeout
  // ------------------------------------------------------------------------

  logic        line_1;
  logic [23:0] elapsed_advanced;
  logic        expired;

  assign line_1 = index[1][4];
  assign elapsed_advanced = (elapsed_1 == ELAPSED_MAX) ? elapsed_1 : elapsed_1 + 24'd1;
  assign expired = elapsed_advanced > (line_1 ? cfg_line_timeout : cfg_pkt_timeout);

  logic [23:0] elapsed [2:5];
  logic [10:0] noise_mantissa;
  logic [4:0]  noise_exponent [2:4];

  always_ff @(posedge clk) begin
    alive[2] <= initialized_1 && !expired;
    for (int stage = 3; stage <= 8; stage++) begin
      alive[stage] <= alive[stage-1];
    end
    elapsed[2] <= elapsed_advanced;
    noise_mantissa <= line_1 ? cfg_q_line[10:0] : cfg_q_pkt[10:0];
    noise_exponent[2] <= line_1 ? cfg_q_line[15:11] : cfg_q_pkt[15:11];
    for (int stage = 3; stage <= 5; stage++) begin
      elapsed[stage] <= elapsed[stage-1];
    end
    for (int stage = 3; stage <= 4; stage++) begin
      noise_exponent[stage] <= noise_exponent[stage-1];
    end
  end

  // The count advances on every visit, and a measurement taken in stage 7
  // clears it, seven entries away from this stage's write.
  logic taken;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      initialized <= '0;
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        elapsed_count[input_index] <= '0;
      end
    end else begin
      if (live[1]) begin
        initialized[index[1]] <= initialized_1 && !expired;
        elapsed_count[index[1]] <= elapsed_advanced;
      end
      if (live[8] && taken) begin
        initialized[index[8]] <= 1'b1;
        elapsed_count[index[8]] <= '0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stages 2 to 4: process noise over the elapsed frames
  // ------------------------------------------------------------------------

  logic [22:0] noise_low;
  logic [22:0] noise_high;
  logic [34:0] noise_product;
  logic [41:0] noise_term;
  logic [4:0]  elapsed_msb [3:11];

  always_ff @(posedge clk) begin
    noise_low <= 23'(noise_mantissa) * 23'(elapsed[2][11:0]);
    noise_high <= 23'(noise_mantissa) * 23'(elapsed[2][23:12]);
    elapsed_msb[3] <= highest_bit_24(elapsed[2]);
    noise_product <= 35'(noise_low) + (35'(noise_high) << 12);
    noise_term <= 42'({noise_product, 7'd0} >> (5'd31 - noise_exponent[4]));
    for (int stage = 4; stage <= 11; stage++) begin
      elapsed_msb[stage] <= elapsed_msb[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // State memories
  // ------------------------------------------------------------------------

  logic [45:0] offset_read;
  logic [45:0] frequency_read;
  logic        state_write;
  logic [4:0]  write_index;
  logic [45:0] offset_write;
  logic [29:0] frequency_write;
  logic [15:0] variance_write;

  pte_sram_state u_state_offset (
    .clk           (clk),
    .read_enable   (live[READ_STAGE]),
    .read_address  (index[READ_STAGE]),
    .read_data     (offset_read),
    .write_enable  (state_write),
    .write_address (write_index),
    .write_data    (offset_write)
  );

  pte_sram_state u_state_freq (
    .clk           (clk),
    .read_enable   (live[READ_STAGE]),
    .read_address  (index[READ_STAGE]),
    .read_data     (frequency_read),
    .write_enable  (state_write),
    .write_address (write_index),
    .write_data    ({frequency_write, variance_write})
  );

  // ------------------------------------------------------------------------
  // Stage 4: state fields
  // ------------------------------------------------------------------------

  logic        [45:0] state_offset [5:8];
  logic signed [29:0] state_frequency [5:12];
  logic        [15:0] state_variance [5:19];
  logic        [41:0] variance_read;
  logic        [41:0] measurement_variance;

  always_ff @(posedge clk) begin
    state_offset[5] <= offset_read;
    state_frequency[5] <= frequency_read[45:16];
    state_variance[5] <= frequency_read[15:0];
    variance_read <= variance_value(frequency_read[15:0]);
    measurement_variance <= variance_value(index[4][4] ? cfg_r_line : cfg_r_pkt);
    for (int stage = 6; stage <= 8; stage++) begin
      state_offset[stage] <= state_offset[stage-1];
    end
    for (int stage = 6; stage <= 12; stage++) begin
      state_frequency[stage] <= state_frequency[stage-1];
    end
    for (int stage = 6; stage <= 19; stage++) begin
      state_variance[stage] <= state_variance[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 5: predicted variance and drift partial products
  // ------------------------------------------------------------------------

  logic        [42:0] predicted_variance [6:16];
  logic        [43:0] innovation_variance;
  logic signed [37:0] drift_part [3];

  always_ff @(posedge clk) begin
    predicted_variance[6] <= 43'(variance_read) + 43'(noise_term);
    innovation_variance <= 44'(variance_read) + 44'(noise_term) + 44'(measurement_variance);
    for (int part = 0; part < 3; part++) begin
      drift_part[part] <= 38'(state_frequency[5]) * $signed({1'b0, elapsed[5][8*part +: 8]});
    end
    for (int stage = 7; stage <= 16; stage++) begin
      predicted_variance[stage] <= predicted_variance[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stages 6 to 7: prediction
  // ------------------------------------------------------------------------

  logic signed [53:0] drift;
  logic signed [31:0] drift_step;
  logic        [45:0] predicted;

  always_ff @(posedge clk) begin
    drift <= 54'(drift_part[0]) + (54'(drift_part[1]) <<< 8) + (54'(drift_part[2]) <<< 16);
    drift_step <= 32'(drift >>> 22);
    predicted <= state_offset[7] + 46'(drift >>> 22);
  end

  // ------------------------------------------------------------------------
  // Stage 7: measurement capture
  // ------------------------------------------------------------------------

  // The measurement is sampled next to its first use, so it is not carried
  // through the state read.
  logic [INPUTS-1:0] measurement_ready;
  logic [INPUTS-1:0] capture_select;
  logic [INPUTS-1:0] take_now;
  logic [45:0]       measurement_selected;
  logic [45:0]       measurement;
  logic              line_valid_8;
  logic [15:0]       frequency_gain;

  assign measurement_ready = {line_fresh & line_valid, win_fresh & ~win_busy};
  assign capture_select = live[7] ? INPUTS'(1) << index[7] : '0;
  assign take_now = capture_select & measurement_ready;

  always_comb begin
    measurement_selected = '0;
    for (int input_index = 0; input_index < 16; input_index++) begin
      if (capture_select[input_index]) begin
        measurement_selected = measurement_selected
                             | {{2{win_min[64*input_index+63]}}, win_min[64*input_index+32 +: 32], 12'd0};
      end
    end
    for (int reference = 0; reference < 8; reference++) begin
      if (capture_select[16+reference]) begin
        measurement_selected = measurement_selected
                             | {line_phase[48*reference +: 36], 10'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      win_take <= '0;
      line_take <= '0;
    end else begin
      win_take <= take_now[15:0];
      line_take <= take_now[23:16];
    end
  end

  always_ff @(posedge clk) begin
    taken <= |take_now;
    measurement <= measurement_selected;
    line_valid_8 <= |(capture_select[23:16] & line_valid);
    frequency_gain <= index[8][4] ? cfg_kf_line : cfg_kf_pkt;
  end

  logic update_8;
  logic initialize_8;
  logic keep_8;

  assign update_8 = taken && alive[8];
  assign initialize_8 = taken && !alive[8];
  assign keep_8 = !taken && alive[8];

  always_ff @(posedge clk) begin
    update[9] <= update_8;
    initialize[9] <= initialize_8;
    keep[9] <= keep_8;
    usable[9] <= (taken || alive[8]) && (!index[8][4] || line_valid_8);
    for (int stage = 10; stage < WRITE_STAGE; stage++) begin
      update[stage] <= update[stage-1];
      initialize[stage] <= initialize[stage-1];
      keep[stage] <= keep[stage-1];
      usable[stage] <= usable[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 8: innovation
  // ------------------------------------------------------------------------

  localparam logic signed [35:0] INNOVATION_MAX = {1'b0, {35{1'b1}}};
  localparam logic signed [35:0] INNOVATION_MIN = {1'b1, {35{1'b0}}};

  logic signed [45:0] innovation_wide;
  logic signed [35:0] innovation [9:15];

  // A visit that keeps its state carries the unpredicted offset and the
  // prediction's drift separately, so the write-back sees the state as read.
  logic        [45:0] carried_offset [9:18];
  logic signed [31:0] carried_drift [9:20];

  assign innovation_wide = $signed(measurement - predicted);

  always_ff @(posedge clk) begin
    if (innovation_wide > 46'(INNOVATION_MAX)) begin
      innovation[9] <= INNOVATION_MAX;
    end else if (innovation_wide < 46'(INNOVATION_MIN)) begin
      innovation[9] <= INNOVATION_MIN;
    end else begin
      innovation[9] <= innovation_wide[35:0];
    end
    if (initialize_8) begin
      carried_offset[9] <= measurement;
      carried_drift[9] <= '0;
    end else if (keep_8) begin
      carried_offset[9] <= state_offset[8];
      carried_drift[9] <= drift_step;
    end else begin
      carried_offset[9] <= predicted;
      carried_drift[9] <= '0;
    end
    for (int stage = 10; stage <= 15; stage++) begin
      innovation[stage] <= innovation[stage-1];
    end
    for (int stage = 10; stage <= 18; stage++) begin
      carried_offset[stage] <= carried_offset[stage-1];
    end
    for (int stage = 10; stage <= 20; stage++) begin
      carried_drift[stage] <= carried_drift[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stages 9 to 12: frequency update
  // ------------------------------------------------------------------------

  localparam logic signed [29:0] FREQUENCY_MAX = {1'b0, {29{1'b1}}};
  localparam logic signed [29:0] FREQUENCY_MIN = {1'b1, {29{1'b0}}};

  logic signed [43:0] gain_low;
  logic signed [43:0] gain_high;
  logic signed [51:0] gain_product;
  logic signed [57:0] frequency_step;
  logic               step_large;
  logic signed [31:0] frequency_sum;
  logic signed [29:0] frequency_next;
  logic signed [29:0] frequency_state [13:19];

  always_ff @(posedge clk) begin
    gain_low <= 44'(innovation[9]) * $signed({1'b0, frequency_gain[7:0]});
    gain_high <= 44'(innovation[9]) * $signed({1'b0, frequency_gain[15:8]});
    gain_product <= 52'(gain_low) + (52'(gain_high) <<< 8);
    frequency_step <= (58'(gain_product) <<< 6) >>> elapsed_msb[11];
  end

  assign step_large = frequency_step[57:30] != {28{frequency_step[57]}};
  assign frequency_sum = 32'(state_frequency[12]) + 32'($signed(frequency_step[30:0]));

  always_comb begin
    if (step_large) begin
      frequency_next = frequency_step[57] ? FREQUENCY_MIN : FREQUENCY_MAX;
    end else if (frequency_sum > 32'(FREQUENCY_MAX)) begin
      frequency_next = FREQUENCY_MAX;
    end else if (frequency_sum < 32'(FREQUENCY_MIN)) begin
      frequency_next = FREQUENCY_MIN;
    end else begin
      frequency_next = frequency_sum[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (update[12]) begin
      frequency_state[13] <= frequency_next;
    end else if (keep[12]) begin
      frequency_state[13] <= state_frequency[12];
    end else begin
      frequency_state[13] <= '0;
    end
    for (int stage = 14; stage <= 19; stage++) begin
      frequency_state[stage] <= frequency_state[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stages 6 to 14: gain
  // ------------------------------------------------------------------------

  logic [15:0] gain;

  pte_divider u_divider (
    .clk         (clk),
    .numerator   (predicted_variance[6]),
    .denominator (innovation_variance),
    .quotient    (gain)
  );

  // ------------------------------------------------------------------------
  // Stages 15 to 17: offset and variance update
  // ------------------------------------------------------------------------

  logic signed [43:0] correction_low;
  logic signed [43:0] correction_high;
  logic        [16:0] remaining_share;
  logic signed [51:0] correction;
  logic        [51:0] shrink_low;
  logic        [50:0] shrink_high;
  logic        [45:0] offset_next;
  logic        [42:0] variance_next;

  always_ff @(posedge clk) begin
    correction_low <= 44'(innovation[15]) * $signed({1'b0, gain[7:0]});
    correction_high <= 44'(innovation[15]) * $signed({1'b0, gain[15:8]});
    remaining_share <= 17'h10000 - 17'(gain);
    correction <= 52'(correction_low) + (52'(correction_high) <<< 8);
    shrink_low <= 52'(predicted_variance[16]) * 52'(remaining_share[8:0]);
    shrink_high <= 51'(predicted_variance[16]) * 51'(remaining_share[16:9]);
    offset_next <= carried_offset[17] + 46'(correction >>> 16);
    variance_next <= 43'((59'(shrink_low) + (59'(shrink_high) << 9)) >> 16);
  end

  logic [45:0] offset_state;

  always_ff @(posedge clk) begin
    offset_state <= update[18] ? offset_next : carried_offset[18];
  end

  // ------------------------------------------------------------------------
  // Stages 18 to 19: variance code
  // ------------------------------------------------------------------------

  logic [42:0] variance_final;
  logic [5:0]  variance_msb;
  logic [15:0] variance_code;
  logic [5:0]  variance_shift;

  always_ff @(posedge clk) begin
    variance_msb <= highest_bit_43(variance_next);
    variance_final <= variance_next;
  end

  assign variance_shift = variance_msb - 6'd10;

  always_comb begin
    if (variance_msb < 6'd11) begin
      variance_code = {5'd0, variance_final[10:0]};
    end else if (variance_msb > 6'd41) begin
      variance_code = 16'hFFFF;
    end else begin
      variance_code = {variance_shift[4:0], 11'(variance_final >> variance_shift)};
    end
  end

  // ------------------------------------------------------------------------
  // Stage 19: write-back selection
  // ------------------------------------------------------------------------

  logic usable_20;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state_write <= 1'b0;
    end else begin
      state_write <= live[19];
    end
  end

  always_ff @(posedge clk) begin
    write_index <= index[19];
    usable_20 <= usable[19];
    if (update[19]) begin
      offset_write <= offset_state;
      frequency_write <= frequency_state[19];
      variance_write <= variance_code;
    end else if (initialize[19]) begin
      offset_write <= offset_state;
      frequency_write <= '0;
      variance_write <= index[19][4] ? cfg_r_line : cfg_r_pkt;
    end else if (keep[19]) begin
      offset_write <= offset_state;
      frequency_write <= frequency_state[19];
      variance_write <= state_variance[19];
    end else begin
      offset_write <= '0;
      frequency_write <= '0;
      variance_write <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Indirect read capture
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ind_ack <= 1'b0;
    end else begin
      ind_ack <= ind_req && state_write && !ind_ack && write_index == ind_index;
    end
  end

  always_ff @(posedge clk) begin
    if (ind_req && state_write && write_index == ind_index) begin
      ind_data <= {offset_write, frequency_write, variance_write};
    end
  end

  // ------------------------------------------------------------------------
  // Combination
  // ------------------------------------------------------------------------

  pte_combiner u_combiner (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .visit_live    (state_write),
    .visit_index   (write_index),
    .visit_valid   (usable_20),
    .visit_offset  (offset_write),
    .visit_drift   (carried_drift[20]),
    .visit_freq    (frequency_write),
    .visit_exponent(variance_write[15:11]),
    .cfg_conv_exp  (cfg_conv_exp),
    .est_offset    (est_offset),
    .est_freq      (est_freq),
    .est_valid     (est_valid),
    .est_converged (est_converged),
    .est_emin      (est_emin)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // The loop closes within its limit, so a read never finds a write-back of
  // its own entry still in the pipeline
  logic read_collides;

  always_comb begin
    read_collides = state_write && write_index == index[READ_STAGE];
    for (int stage = READ_STAGE + 1; stage < WRITE_STAGE; stage++) begin
      read_collides = read_collides || (live[stage] && index[stage] == index[READ_STAGE]);
    end
  end

  initial assert (STATE_LOOP <= 20);

  assert property (@(posedge clk) disable iff (rst || flush)
    live[READ_STAGE] |-> !read_collides);

endmodule
