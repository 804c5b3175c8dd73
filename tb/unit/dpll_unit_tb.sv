// ==========================================================================
// dpll_unit_tb.sv  Feedback-to-control latency of the DPLL bank
// ==========================================================================

`timescale 1ns/1ps

module dpll_unit_tb #(
  parameter int CHANNELS = 2
);

  localparam int LATENCY_LIMIT = 12;
  localparam int WORDS = 64;

  logic                   clk = 0;
  logic                   rst = 1;
  logic                   phase_valid = 0;
  logic                   phase_ready;
  logic [3:0]             phase_slot = '0;
  logic [34:0]            phase_data = '0;
  logic                   ctrl_valid;
  logic [2:0]             ctrl_slot;
  logic [42:0]            ctrl_data;
  logic [CHANNELS-1:0]    track_valid;
  logic [CHANNELS*32-1:0] track_freq;
  logic [CHANNELS-1:0]    in_holdover;
  logic [CHANNELS-1:0]    holdover_entry;

  pte_dpll_bank #(.CHANNELS(CHANNELS)) dut (
    .clk            (clk),
    .rst            (rst),
    .phase_valid    (phase_valid),
    .phase_ready    (phase_ready),
    .phase_slot     (phase_slot),
    .phase_data     (phase_data),
    .est_phase      ('0),
    .est_valid      (1'b0),
    .line_phase     ('0),
    .line_valid     (8'h0),
    .source         ({CHANNELS{2'd2}}),
    .line_select    ('0),
    .select_write   ('0),
    .phase_offset   ('0),
    .kp_ref         ({CHANNELS{16'h0400}}),
    .ki_ref         ({CHANNELS{16'h0010}}),
    .kp_out         ({CHANNELS{16'h0400}}),
    .ki_out         ({CHANNELS{16'h0010}}),
    .hold_freq      ('0),
    .ctrl_valid     (ctrl_valid),
    .ctrl_slot      (ctrl_slot),
    .ctrl_data      (ctrl_data),
    .track_valid    (track_valid),
    .track_freq     (track_freq),
    .in_holdover    (in_holdover),
    .holdover_entry (holdover_entry)
  );

  always #(0.53335) clk = ~clk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Slots of the words, with runs of one channel to make the bank wait.
  logic [2:0]  sent_channel [WORDS];
  logic [34:0] sent_word    [WORDS];
  int          sent_cycle   [WORDS];
  int          sent = 0;
  int          seen = 0;
  int          worst = 0;
  logic signed [42:0] integral [CHANNELS];

  function automatic logic signed [42:0] saturate(input longint value, input int width);
    longint high = (longint'(1) << (width - 1)) - 1;
    longint low = -(longint'(1) << (width - 1));
    return value > high ? high : value < low ? low : value;
  endfunction

  // Holdover from reset: P stays 0, so eo = sat(swrap(-w, 35), 32).
  function automatic logic [42:0] expected_control(input int channel, input logic [34:0] word);
    longint error = $signed(35'(-word));
    error = saturate(error, 32);
    integral[channel] = saturate(longint'(integral[channel]) + ((longint'(16'h0010) * error) >>> 8), 43);
    return saturate(longint'(integral[channel]) + ((longint'(16'h0400) * error) >>> 8), 43);
  endfunction

  always @(negedge clk)
    if (ctrl_valid) begin
      if (seen >= sent) begin
        $display("control word without a feedback word");
        failures++;
      end else begin
        if (cycle - sent_cycle[seen] > worst) worst = cycle - sent_cycle[seen];
        if (cycle - sent_cycle[seen] > LATENCY_LIMIT) begin
          $display("word %0d: %0d cycles from the take to the control word", seen, cycle - sent_cycle[seen]);
          failures++;
        end
        if (ctrl_slot != sent_channel[seen] || ctrl_data != expected_control(sent_channel[seen], sent_word[seen])) begin
          $display("word %0d: slot %0d data %h", seen, ctrl_slot, ctrl_data);
          failures++;
        end
      end
      seen++;
    end

  initial begin
    foreach (integral[channel]) integral[channel] = 0;
    repeat (10) @(posedge clk);
    #(0.1);
    rst = 0;
    repeat (10) @(posedge clk);
    for (int word = 0; word < WORDS; word++) begin
      #(0.1);
      phase_valid = 1;
      phase_slot = 4'(8 + ((word / 8) % 2 == 0 ? word % CHANNELS : (word / 2) % CHANNELS));
      phase_data = 35'(word * 7919 - 40000);
      do begin
        @(negedge clk);
        #(0.45);
      end while (!phase_ready);
      sent_channel[sent] = 3'(phase_slot - 8);
      sent_word[sent] = phase_data;
      sent_cycle[sent] = cycle + 1;
      sent++;
      @(posedge clk);
    end
    #(0.1);
    phase_valid = 0;
    repeat (40) @(posedge clk);
    if (seen != WORDS) begin
      $display("%0d control words for %0d feedback words", seen, WORDS);
      failures++;
    end
    $display("dpll at %0d channels: worst latency %0d cycles", CHANNELS, worst);
    if (failures == 0) $display("UNIT PASS dpll %0d", CHANNELS);
    else $display("UNIT FAIL dpll %0d", CHANNELS);
    $finish;
  end

  initial begin
    #(20000.0);
    $display("UNIT FAIL dpll watchdog");
    $finish;
  end

endmodule
