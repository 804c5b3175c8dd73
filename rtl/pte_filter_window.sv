// ==========================================================================
// pte_filter_window.sv  Minimum-delay window of one port's samples
// ==========================================================================

module pte_filter_window #(
    parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,
    input  logic        sample_valid,
    input  logic [63:0] sample_data,
    input  logic        take,
    output logic        fresh,
    output logic        busy,
    output logic        min_valid,
    output logic [63:0] min_sample,
    output logic [7:0]  count
);

  localparam logic [7:0] WINDOW_DEPTH = 8'd128;

  // ------------------------------------------------------------------------
  // Sample input
  // ------------------------------------------------------------------------

  logic        write;
  logic [63:0] incoming;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write <= 1'b0;
    end else begin
      write <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming <= sample_data;
  end

  // ------------------------------------------------------------------------
  // Memory access
  // ------------------------------------------------------------------------

  logic [6:0]  write_pointer;
  logic [6:0]  scan_address;
  logic [7:0]  remaining;
  logic        scan_read;
  logic        read_pending;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  // Writes take the port first, so a rescan pauses and the ingest never waits
  assign scan_read = busy && remaining != '0 && !write;

  pte_sram_window u_sram (
    .clk        (clk),
    .enable     (write || scan_read),
    .write      (write),
    .address    (write ? write_pointer : scan_address),
    .write_data (incoming),
    .read_data  (read_data)
  );

  // ------------------------------------------------------------------------
  // Minimum selection
  // ------------------------------------------------------------------------

  logic [6:0] min_index;
  logic       read_usable;
  logic       read_wins;
  logic       write_wins;
  logic       start_scan;

  // Read data whose entry is overwritten in the same cycle is stale, and the
  // new sample stands for it in this cycle's comparison.
  assign read_usable = read_pending && !(write && write_pointer == read_address);

  assign read_wins = read_usable
                  && (!min_valid || $signed(read_data[31:0]) < $signed(min_sample[31:0]));

  always_comb begin
    if (!write) begin
      write_wins = 1'b0;
    end else if (read_wins) begin
      write_wins = $signed(incoming[31:0]) <= $signed(read_data[31:0]);
    end else begin
      write_wins = !min_valid || $signed(incoming[31:0]) <= $signed(min_sample[31:0]);
    end
  end

  // A losing write to the minimum's entry starts a rescan, and in the last
  // cycle of a rescan restarts it
  assign start_scan = (!busy || remaining == '0) && write && min_valid
                   && write_pointer == min_index && !write_wins;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      min_valid <= 1'b0;
    end else if (start_scan) begin
      min_valid <= 1'b0;
    end else if (write_wins || read_wins) begin
      min_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_wins) begin
      min_sample <= incoming;
      min_index <= write_pointer;
    end else if (read_wins) begin
      min_sample <= read_data;
      min_index <= read_address;
    end
  end

  // ------------------------------------------------------------------------
  // Rescan
  // ------------------------------------------------------------------------

  // The rescan walks from the newest entry towards the write pointer. Each
  // write during it replaces the oldest entry not yet read, so reads and
  // writes together visit all 128 entries once.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy <= 1'b0;
      remaining <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= scan_read;
      if (start_scan) begin
        busy <= 1'b1;
        remaining <= WINDOW_DEPTH;
      end else if (busy) begin
        if (remaining == '0) begin
          busy <= 1'b0;
        end else if (write || scan_read) begin
          remaining <= remaining - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      read_address <= scan_address;
    end
    if (start_scan) begin
      scan_address <= write_pointer;
    end else if (scan_read) begin
      scan_address <= scan_address - 7'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Occupancy and freshness
  // ------------------------------------------------------------------------

  logic wrote_last;

  // The estimator looked at the window one edge before its take arrives, so
  // a sample written on that edge keeps the window fresh.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      count <= '0;
      fresh <= 1'b0;
      wrote_last <= 1'b0;
    end else begin
      wrote_last <= write;
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
        fresh <= 1'b1;
        if (count != WINDOW_DEPTH) begin
          count <= count + 8'd1;
        end
      end else if (take && !wrote_last) begin
        fresh <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // A rescan runs on a full window, and its writes reach the entry of its
  // running minimum only in its last cycle
  assert property (@(posedge clk) disable iff (rst || flush)
    busy |-> count == WINDOW_DEPTH);

  assert property (@(posedge clk) disable iff (rst || flush)
    busy && remaining != '0 && write && min_valid |-> write_pointer != min_index);

endmodule
