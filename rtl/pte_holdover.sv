// ==========================================================================
// pte_holdover.sv  Frequency averaging, record store and holdover mean
// ==========================================================================

module pte_holdover
  import pte_pkg::*;
#(
    parameter int CHANNELS = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [CHANNELS-1:0]    track_valid,
    input  logic [CHANNELS*32-1:0] track_freq,
    input  logic [CHANNELS-1:0]    in_holdover,
    input  logic [CHANNELS-1:0]    holdover_entry,
    input  logic [3:0]             cfg_hold_log,
    input  logic [3:0]             cfg_mean_log,
    output logic [CHANNELS*32-1:0] hold_freq,
    output logic [CHANNELS*16-1:0] valid_count,
    input  logic                   ind_req,
    input  logic                   ind_store,
    input  logic [7:0]             ind_addr,
    output logic                   ind_ack,
    output logic [63:0]            ind_data
);

  localparam int GROUP = holdover_group(CHANNELS);
  localparam int DEPTH = holdover_depth(CHANNELS);
  localparam int INDEX_BITS = $clog2(CHANNELS);

  localparam logic [7:0] LAST_INDEX = 8'(DEPTH - 1);
  localparam logic [8:0] FULL_COUNT = 9'(DEPTH);

  // Channel placement
  function automatic logic channel_store(input int channel);
    return channel >= GROUP;
  endfunction

  function automatic logic [7:0] channel_base(input int channel);
    return 8'((channel % GROUP) * DEPTH);
  endfunction

  logic [7:0] pointer [CHANNELS];
  logic [8:0] records [CHANNELS];
  logic [31:0] sequence_number [CHANNELS];
  logic [31:0] hold_value [CHANNELS];
  logic [31:0] last_freq [CHANNELS];

  logic [CHANNELS-1:0] tracked_q;
  logic [31:0] tracked_freq_q;
  logic [CHANNELS-1:0] record_request;
  logic [46:0] record_sum [CHANNELS];
  logic record_valid_q;
  logic [CHANNELS-1:0] record_written_q;
  logic [31:0] record_sequence_q;
  logic [46:0] record_sum_q;
  logic [31:0] record_mean;
  logic [7:0] record_address;
  logic record_store;

  logic [CHANNELS-1:0] pending;
  logic reading;
  logic [INDEX_BITS-1:0] read_channel;
  logic [INDEX_BITS-1:0] next_channel;
  logic [8:0] read_remaining;
  logic [7:0] read_index;
  logic [3:0] read_shift;
  logic read_store;
  logic [7:0] read_base;
  logic read_issue;
  logic read_issued_q;
  logic read_returned_q;
  logic [31:0] read_word_q;
  logic signed [39:0] read_sum;
  logic [31:0] read_mean;
  logic read_done;
  logic read_abort;
  logic read_start;
  logic [3:0] count_log;
  logic [3:0] start_shift;

  logic register_issue;
  logic register_issued_q;
  logic register_store_q;

  logic [1:0] write_enable;
  logic [1:0] read_enable;
  logic [1:0] port_enable;
  logic [7:0] port_address [2];
  logic [63:0] store_read_data [2];
  logic [63:0] record_data;

  // Tracking updates
  // FR is taken into the region first, so that the wide adders below see
  // no path from the DPLL region.
  always_ff @(posedge clk) begin
    if (rst) begin
      tracked_q <= '0;
    end else begin
      tracked_q <= track_valid & ~in_holdover;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (track_valid[c]) begin
        tracked_freq_q <= track_freq[32*c +: 32];
      end
    end
  end

  // Averaging
  for (genvar c = 0; c < CHANNELS; c++) begin : g_average
    logic [46:0] sum;
    logic [15:0] count;
    logic [46:0] next_sum;
    logic accumulate;
    logic interval_end;

    assign accumulate = tracked_q[c];
    assign next_sum = sum + 47'($signed(tracked_freq_q));
    assign interval_end = count >= 16'((17'd1 << cfg_hold_log) - 17'd1);
    assign record_request[c] = accumulate & interval_end;
    assign record_sum[c] = next_sum;

    // An update taken before an entry still ends its interval, and the
    // entry then drops the partial sum.
    always_ff @(posedge clk) begin
      if (rst) begin
        sum <= '0;
        count <= '0;
      end else if (accumulate & ~interval_end & ~holdover_entry[c]) begin
        sum <= next_sum;
        count <= count + 16'd1;
      end else if (accumulate | holdover_entry[c]) begin
        sum <= '0;
        count <= '0;
      end
    end
  end

  one_record : assert property (@(posedge clk) disable iff (rst) $onehot0(record_request));

  // Record stage
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_q <= 1'b0;
      record_written_q <= '0;
    end else begin
      record_valid_q <= |record_request;
      record_written_q <= record_request;
    end
  end

  // The address and sequence number are taken with the request, so the
  // write stage drives the store from flops.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_request[c]) begin
        record_sum_q <= record_sum[c];
        record_store <= channel_store(c);
        record_address <= channel_base(c) + pointer[c];
        record_sequence_q <= sequence_number[c];
      end
    end
  end

  assign record_mean = 32'($signed(record_sum_q) >>> cfg_hold_log);
  assign record_data = {record_sequence_q, record_mean};

  // Record pointers
  for (genvar c = 0; c < CHANNELS; c++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        pointer[c] <= '0;
        records[c] <= '0;
        sequence_number[c] <= '0;
      end else if (record_written_q[c]) begin
        if (pointer[c] == LAST_INDEX) begin
          pointer[c] <= '0;
        end else begin
          pointer[c] <= pointer[c] + 8'd1;
        end
        if (records[c] != FULL_COUNT) begin
          records[c] <= records[c] + 9'd1;
        end
        sequence_number[c] <= sequence_number[c] + 32'd1;
      end
    end

    assign valid_count[16*c +: 16] = 16'(records[c]);
  end

  // Read-back queue
  always_comb begin
    next_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        next_channel = INDEX_BITS'(c);
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pending
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[c] <= 1'b0;
      end else if (holdover_entry[c]) begin
        pending[c] <= records[c] != '0;
      end else if (~in_holdover[c]) begin
        pending[c] <= 1'b0;
      end else if (~reading & ~record_valid_q & (next_channel == INDEX_BITS'(c))) begin
        pending[c] <= 1'b0;
      end
    end
  end

  // Read-back size
  always_comb begin
    count_log = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (records[next_channel][bit_index]) begin
        count_log = 4'(bit_index);
      end
    end
  end

  assign start_shift = (cfg_mean_log < count_log) ? cfg_mean_log : count_log;

  // Read-back
  always_comb begin
    read_store = 1'b0;
    read_base = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_channel == INDEX_BITS'(c)) begin
        read_store = channel_store(c);
        read_base = channel_base(c);
      end
    end
  end

  assign read_issue = reading & (read_remaining != '0) & ~(record_valid_q & (record_store == read_store));
  assign read_abort = reading & ~in_holdover[read_channel];
  assign read_done = reading & (read_remaining == '0) & ~read_issued_q & ~read_returned_q;
  assign read_start = ~reading & ~record_valid_q & (|pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_issued_q <= 1'b0;
      read_returned_q <= 1'b0;
    end else if (read_abort | read_done) begin
      reading <= 1'b0;
      read_issued_q <= 1'b0;
      read_returned_q <= 1'b0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
      end
      read_issued_q <= read_issue;
      read_returned_q <= read_issued_q;
    end
  end

  // The read-back registers load only as a read-back starts. Between
  // read-backs they are not read.
  always_ff @(posedge clk) begin
    if (read_start) begin
      read_channel <= next_channel;
      read_remaining <= 9'd1 << start_shift;
      read_shift <= start_shift;
      read_sum <= '0;
      if (pointer[next_channel] == '0) begin
        read_index <= LAST_INDEX;
      end else begin
        read_index <= pointer[next_channel] - 8'd1;
      end
    end else begin
      if (read_issue) begin
        read_remaining <= read_remaining - 9'd1;
        if (read_index == '0) begin
          read_index <= LAST_INDEX;
        end else begin
          read_index <= read_index - 8'd1;
        end
      end
      if (read_returned_q) begin
        read_sum <= read_sum + 40'($signed(read_word_q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      read_word_q <= store_read_data[read_store][31:0];
    end
  end

  assign read_mean = 32'(read_sum >>> read_shift);

  // Holdover frequency
  // It is the last tracking FR outside holdover and until the read-back of
  // the records ends, and the mean after that. The output takes the last FR
  // in the same cycle as the channel leaves holdover, so an update that
  // starts then never sees the mean of an earlier holdover period.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_hold
    always_ff @(posedge clk) begin
      if (rst) begin
        last_freq[c] <= '0;
        hold_value[c] <= '0;
      end else if (tracked_q[c]) begin
        last_freq[c] <= tracked_freq_q;
        hold_value[c] <= tracked_freq_q;
      end else if (~in_holdover[c]) begin
        hold_value[c] <= last_freq[c];
      end else if (read_done & (read_channel == INDEX_BITS'(c))) begin
        hold_value[c] <= read_mean;
      end
    end

    assign hold_freq[32*c +: 32] = in_holdover[c] ? hold_value[c] : last_freq[c];
  end

  // Register reads
  always_comb begin
    register_issue = ind_req & ~register_issued_q & ~ind_ack;
    if (record_valid_q & (record_store == ind_store)) begin
      register_issue = 1'b0;
    end
    if (read_issue & (read_store == ind_store)) begin
      register_issue = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      register_issued_q <= 1'b0;
      ind_ack <= 1'b0;
    end else begin
      register_issued_q <= register_issue;
      ind_ack <= register_issued_q & ind_req;
    end
  end

  always_ff @(posedge clk) begin
    if (register_issue) begin
      register_store_q <= ind_store;
    end
  end

  always_ff @(posedge clk) begin
    if (register_issued_q) begin
      ind_data <= store_read_data[register_store_q];
    end
  end

  // Store ports
  // Record writes come first, then the read-back, then register reads.
  for (genvar s = 0; s < 2; s++) begin : g_port
    always_comb begin
      write_enable[s] = record_valid_q & (record_store == 1'(s));
      read_enable[s] = 1'b0;
      port_address[s] = record_address;
      if (~write_enable[s]) begin
        if (read_issue & (read_store == 1'(s))) begin
          read_enable[s] = 1'b1;
          port_address[s] = read_base + read_index;
        end else if (register_issue & (ind_store == 1'(s))) begin
          read_enable[s] = 1'b1;
          port_address[s] = ind_addr;
        end
      end
      port_enable[s] = write_enable[s] | read_enable[s];
    end
  end

  pte_sram_holdover u_store_low (
      .clk        (clk),
      .enable     (port_enable[0]),
      .write      (write_enable[0]),
      .address    (port_address[0]),
      .write_data (record_data),
      .read_data  (store_read_data[0])
  );

  pte_sram_holdover u_store_high (
      .clk        (clk),
      .enable     (port_enable[1]),
      .write      (write_enable[1]),
      .address    (port_address[1]),
      .write_data (record_data),
      .read_data  (store_read_data[1])
  );

endmodule
