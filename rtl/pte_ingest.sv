// ==========================================================================
// pte_ingest.sv  Round-trip delay and offset of timestamp records
// ==========================================================================

module pte_ingest (
    input  logic           clk,
    input  logic           rst,
    input  logic           flush,
    input  logic           rec_valid,
    input  logic [127:0]   rec_data,
    input  logic [16*32-1:0] asym,
    output logic           sample_valid,
    output logic [3:0]     sample_port,
    output logic [63:0]    sample_data,
    output logic           rx_pulse,
    output logic           drop_pulse
);

  // ------------------------------------------------------------------------
  // Record fields
  // ------------------------------------------------------------------------

  logic [3:0]  port;
  logic [1:0]  kind;
  logic [29:0] request_sent;
  logic [29:0] request_received;
  logic [29:0] response_sent;
  logic [29:0] response_received;

  assign port = rec_data[127:124];
  assign kind = rec_data[123:122];
  assign request_sent = rec_data[119:90];
  assign request_received = rec_data[89:60];
  assign response_sent = rec_data[59:30];
  assign response_received = rec_data[29:0];

  // ------------------------------------------------------------------------
  // Stage 1: timestamp differences
  // ------------------------------------------------------------------------

  logic        exchange;
  logic [3:0]  port_1;
  logic [29:0] forward;
  logic [29:0] backward;
  logic [29:0] round_trip;
  logic [29:0] turnaround;
  logic [31:0] asymmetry;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      exchange <= 1'b0;
      rx_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      exchange <= rec_valid && kind == 2'd0;
      rx_pulse <= rec_valid;
      drop_pulse <= rec_valid && kind != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    port_1 <= port;
    forward <= request_received - request_sent;
    backward <= response_received - response_sent;
    round_trip <= response_received - request_sent;
    turnaround <= response_sent - request_received;
    asymmetry <= asym[32*port +: 32];
  end

  // ------------------------------------------------------------------------
  // Stage 2: delay and offset
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= exchange;
    end
  end

  always_ff @(posedge clk) begin
    sample_port <= port_1;
    // Both halved values fit in 32 bits, so neither needs saturation
    sample_data[63:32] <= 32'((33'($signed(forward)) - 33'($signed(backward))
                             - 33'($signed(asymmetry))) >>> 1);
    sample_data[31:0] <= 32'((31'($signed(round_trip)) - 31'($signed(turnaround))) >>> 1);
  end

endmodule
