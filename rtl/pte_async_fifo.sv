// ==========================================================================
// pte_async_fifo.sv  Gray-pointer FIFO between two clock domains
// ==========================================================================

module pte_async_fifo #(
    parameter int WIDTH = 128,
    parameter int DEPTH = 8
) (
    input  logic             write_clk,
    input  logic             write_active,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_ready,
    input  logic             read_clk,
    input  logic             read_active,
    input  logic             read_flush,
    input  logic             read_ready,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    read_side_seen;
  logic                    full;
  logic                    push;
  logic                    store;

  pte_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  pte_sync u_read_active_sync (
    .clk      (write_clk),
    .data_in  (read_active),
    .data_out (read_side_seen)
  );

  assign full = write_gray == {~read_gray_seen[POINTER_BITS-1 -: 2], read_gray_seen[POINTER_BITS-3:0]};

  // A side takes part only after it has seen the other side out of reset, so
  // neither side uses a pointer from before the other side's reset.
  assign write_ready = write_active && read_side_seen && !full;
  assign push = write_enable && write_ready;

  // The storage write leaves out write_active, which comes from a reset pin
  // and would keep the clock gate of the storage off. A word stored while
  // the side is in reset lies beyond the write pointer and is never read.
  assign store = write_enable && read_side_seen && !full;

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (store) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    write_side_seen;
  logic                    empty;
  logic                    load;
  logic                    fetch;

  pte_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  pte_sync u_write_active_sync (
    .clk      (read_clk),
    .data_in  (write_active),
    .data_out (write_side_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign load = read_active && write_side_seen && !read_flush && !empty && (!read_valid || read_ready);

  // The data register is loaded without read_active for the same reason.
  // Data loaded in reset is never shown, because read_valid is then low.
  assign fetch = write_side_seen && !read_flush && !empty && (!read_valid || read_ready);

  // A flush moves the read pointer to the write pointer in one step. The
  // write side may see a mixed Gray value for one cycle, which can only show
  // it a full FIFO, because the FIFO is empty after the step.
  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_flush) begin
      read_pointer <= from_gray(write_gray_seen);
      read_gray <= write_gray_seen;
    end else if (load) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_active || read_flush) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      read_data <= storage[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

endmodule
