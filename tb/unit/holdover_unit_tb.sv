// ==========================================================================
// holdover_unit_tb.sv  Holdover store split and pointer wrap
// ==========================================================================

`timescale 1ns/1ps

module holdover_unit_tb #(
  parameter int CHANNELS = 2
);

  localparam int PER_STORE = (CHANNELS + 1) / 2;
  localparam int DEPTH = 256 / PER_STORE;

  logic                   clk = 0;
  logic                   rst = 1;
  logic [CHANNELS-1:0]    track_valid = '0;
  logic [CHANNELS*32-1:0] track_freq = '0;
  logic [CHANNELS-1:0]    in_holdover = '0;
  logic [CHANNELS-1:0]    holdover_entry = '0;
  logic [CHANNELS*32-1:0] hold_freq;
  logic [CHANNELS*16-1:0] valid_count;
  logic                   ind_req = 0;
  logic                   ind_store = 0;
  logic [7:0]             ind_addr = '0;
  logic                   ind_ack;
  logic [63:0]            ind_data;

  pte_holdover #(.CHANNELS(CHANNELS)) dut (
    .clk            (clk),
    .rst            (rst),
    .track_valid    (track_valid),
    .track_freq     (track_freq),
    .in_holdover    (in_holdover),
    .holdover_entry (holdover_entry),
    .cfg_hold_log   (4'd0),
    .cfg_mean_log   (4'd3),
    .hold_freq      (hold_freq),
    .valid_count    (valid_count),
    .ind_req        (ind_req),
    .ind_store      (ind_store),
    .ind_addr       (ind_addr),
    .ind_ack        (ind_ack),
    .ind_data       (ind_data)
  );

  always #(0.53335) clk = ~clk;

  int failures = 0;

  function automatic logic signed [31:0] value_of(input int channel, input int record);
    return 32'((channel << 20) + record * 3 - 7);
  endfunction

  function automatic int records_of(input int channel);
    return DEPTH + 3 + channel;
  endfunction

  task automatic after_edge();
    @(posedge clk);
    #(0.1);
  endtask

  task automatic sample();
    @(negedge clk);
    #(0.45);
  endtask

  initial begin
    logic [63:0] want;
    longint total;
    int newest;
    repeat (10) after_edge();
    rst = 0;
    repeat (10) after_edge();

    // every channel writes past its depth, in turn
    for (int record = 0; record < DEPTH + 3 + CHANNELS; record++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (record < records_of(channel)) begin
          track_valid = '0;
          track_valid[channel] = 1;
          track_freq[32 * channel +: 32] = value_of(channel, record);
          after_edge();
          track_valid = '0;
          after_edge();
        end
    repeat (10) after_edge();

    // each channel's records stand in its own range of its store
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (valid_count[16 * channel +: 16] != 16'(DEPTH)) begin
        $display("channel %0d: VALID_COUNT %0d, depth %0d", channel, valid_count[16 * channel +: 16], DEPTH);
        failures++;
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        newest = slot + DEPTH < records_of(channel) ? slot + DEPTH : slot;
        want = {32'(newest), value_of(channel, newest)};
        ind_store = 1'(channel / PER_STORE);
        ind_addr = 8'((channel % PER_STORE) * DEPTH + slot);
        ind_req = 1;
        do sample(); while (!ind_ack);
        after_edge();
        ind_req = 0;
        after_edge();
        if (ind_data != want) begin
          $display("channel %0d record %0d (store %0d address %0d): %h, expected %h",
                   channel, slot, ind_store, ind_addr, ind_data, want);
          failures++;
        end
      end
    end

    // holdover frequency: the mean of the newest eight records, across the wrap
    for (int channel = 0; channel < CHANNELS; channel++) begin
      in_holdover[channel] = 1;
      holdover_entry[channel] = 1;
      after_edge();
      holdover_entry[channel] = 0;
      repeat (400) after_edge();
      total = 0;
      for (int back = 1; back <= 8; back++) total += value_of(channel, records_of(channel) - back);
      if ($signed(hold_freq[32 * channel +: 32]) != 32'(total >>> 3)) begin
        $display("channel %0d: HOLD_FREQ %0d, expected %0d", channel, $signed(hold_freq[32 * channel +: 32]), total >>> 3);
        failures++;
      end
    end

    $display("holdover at %0d channels: depth %0d", CHANNELS, DEPTH);
    if (failures == 0) $display("UNIT PASS holdover %0d", CHANNELS);
    else $display("UNIT FAIL holdover %0d", CHANNELS);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("UNIT FAIL holdover watchdog");
    $finish;
  end

endmodule
