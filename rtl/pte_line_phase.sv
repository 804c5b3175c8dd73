// ==========================================================================
// pte_line_phase.sv  TDC phase unwrapping of the line references
// ==========================================================================

module pte_line_phase (
    input  logic            clk,
    input  logic            rst,
    input  logic            word_valid,
    input  logic            word_pending,
    input  logic [2:0]      word_slot,
    input  logic [34:0]     word_data,
    input  logic [31:0]     cfg_slip_limit,
    input  logic [7:0]      cfg_settle,
    input  logic [23:0]     cfg_line_timeout,
    output logic [7:0]      line_fresh,
    output logic [7:0]      line_valid,
    output logic [8*48-1:0] line_phase,
    input  logic [7:0]      line_take,
    output logic [7:0]      slip_pulse,
    output logic [8*8-1:0]  slip_count
);

  localparam int REFERENCES = 8;
  localparam int FRAME_SLOTS = 24;

  logic [34:0] last_word [REFERENCES];
  logic [REFERENCES-1:0] started;
  logic [47:0] phase [REFERENCES];
  logic [7:0] settle [REFERENCES];
  logic [7:0] slips [REFERENCES];
  logic [REFERENCES-1:0] settled;
  logic [REFERENCES-1:0] fresh;

  logic step_valid_q;
  logic [2:0] step_slot_q;
  logic [34:0] step_word_q;
  logic [34:0] previous_word;
  logic step_first_q;
  logic signed [34:0] step_q;
  logic slip;

  logic [4:0] frame_slot;
  logic frame_tick;
  logic [23:0] idle_frames [REFERENCES];
  logic [REFERENCES-1:0] timed_out;

  // Step
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid_q <= 1'b0;
      started <= '0;
    end else begin
      step_valid_q <= word_valid;
      if (word_valid) begin
        started[word_slot] <= 1'b1;
      end
    end
  end

  // word_pending is word_valid without the reset pin term, so it can drive
  // clock gates. The step registers are read only after a valid word.
  // A reference's last word is written one edge after its word, from
  // step_word_q, and a word of the same reference in that cycle takes it
  // from there.
  assign previous_word = (step_valid_q & (step_slot_q == word_slot)) ? step_word_q : last_word[word_slot];

  always_ff @(posedge clk) begin
    if (word_pending) begin
      step_q <= word_data - previous_word;
      step_word_q <= word_data;
      step_slot_q <= word_slot;
      step_first_q <= ~started[word_slot];
    end
  end

  // Slip test
  // |step| > limit, with -step taken as ~step + 1 so that no negation sits
  // in front of the compare.
  always_comb begin
    if (step_q[34]) begin
      slip = ~step_q[33:0] >= 34'(cfg_slip_limit);
    end else begin
      slip = step_q[33:0] > 34'(cfg_slip_limit);
    end
  end

  // Unwrap
  for (genvar r = 0; r < REFERENCES; r++) begin : g_reference
    logic update;

    assign update = step_valid_q & (step_slot_q == 3'(r));

    // Last word
    always_ff @(posedge clk) begin
      if (update) begin
        last_word[r] <= step_word_q;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        phase[r] <= '0;
        settle[r] <= '0;
        settled[r] <= 1'b0;
        slips[r] <= '0;
      end else if (update) begin
        if (step_first_q) begin
          phase[r] <= '0;
          settle[r] <= cfg_settle;
          settled[r] <= 1'b0;
        end else if (slip) begin
          settle[r] <= cfg_settle;
          settled[r] <= 1'b0;
          if (~&slips[r]) begin
            slips[r] <= slips[r] + 8'd1;
          end
        end else begin
          phase[r] <= phase[r] + 48'(step_q);
          if (settle[r] != '0) begin
            settle[r] <= settle[r] - 8'd1;
          end
          settled[r] <= (settle[r] <= 8'd1);
        end
      end
    end

    // The estimator looked at the phase one edge before its take arrives,
    // so a phase written on that edge keeps the reference fresh.
    logic updated_last;

    always_ff @(posedge clk) begin
      if (rst) begin
        fresh[r] <= 1'b0;
        updated_last <= 1'b0;
      end else begin
        updated_last <= update;
        if (update & ~step_first_q & ~slip & (settle[r] <= 8'd1)) begin
          fresh[r] <= 1'b1;
        end else if (line_take[r] & ~updated_last) begin
          fresh[r] <= 1'b0;
        end
      end
    end

    assign slip_pulse[r] = update & ~step_first_q & slip;

    // Timeout
    // The count restarts one edge after the word, on update, and counts a
    // frame that ends in that cycle. Its value in the update cycle is
    // stale, so the timeout treats that cycle as a count of 0. A timeout
    // holds until the reference's next word.
    always_ff @(posedge clk) begin
      if (rst) begin
        idle_frames[r] <= '0;
      end else if (update) begin
        idle_frames[r] <= 24'(frame_tick);
      end else if (frame_tick & ~&idle_frames[r]) begin
        idle_frames[r] <= idle_frames[r] + 24'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        timed_out[r] <= 1'b0;
      end else if (update | (idle_frames[r] == '0)) begin
        timed_out[r] <= 1'b0;
      end else if (idle_frames[r] > cfg_line_timeout) begin
        timed_out[r] <= 1'b1;
      end
    end

    assign line_phase[48*r +: 48] = phase[r];
    assign slip_count[8*r +: 8] = slips[r];
  end

  assign line_valid = settled & ~timed_out;
  assign line_fresh = fresh;

  // Frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_slot <= '0;
    end else if (frame_tick) begin
      frame_slot <= '0;
    end else begin
      frame_slot <= frame_slot + 5'd1;
    end
  end

  assign frame_tick = frame_slot == 5'(FRAME_SLOTS - 1);

endmodule
