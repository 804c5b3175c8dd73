// ==========================================================================
// pte_axi_slave.sv  AXI4-Lite register slave on axi_clk
// ==========================================================================

module pte_axi_slave (
    input  logic        clk,
    input  logic        rst,
    input  logic        axi_active,
    input  logic        core_settled,
    input  logic        core_rst,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:2] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:2] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        irq,

    output logic        axi_phase,
    output logic        request,
    output logic        request_write,
    output logic [15:2] request_address,
    output logic [31:0] request_data,
    input  logic        complete,
    input  logic        response_error,
    input  logic [31:0] response_data,
    input  logic        core_irq
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    CORE,
    RESPOND_WRITE,
    RESPOND_READ
  } slave_state_t;

  slave_state_t state;

  logic link_open;
  logic write_ready_q;
  logic read_ready_q;
  logic write_accepted;
  logic read_accepted;
  logic error_q;
  logic [31:0] read_data_q;

  // Phase toggle for the core side
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // Core status
  // The core's settled status is sampled on axi_clk, to which it is
  // related, so the state logic never reads a reset pin's path. It falls
  // no later than the core's synchronous reset starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_open <= 1'b0;
    end else begin
      link_open <= core_settled & ~core_rst;
    end
  end

  // Handshakes
  // Readies are registered and rise for one cycle after the valids are
  // seen. axi_rst_n closes them at once, and core_rst_n through the core
  // status.
  assign s_axi_awready = write_ready_q & link_open & axi_active;
  assign s_axi_wready = write_ready_q & link_open & axi_active;
  assign s_axi_arready = read_ready_q & link_open & axi_active;

  // A handshake is taken exactly as the port shows it. axi_active reaches
  // the state only here, and its reset clears the slave two edges later.
  assign write_accepted = write_ready_q & link_open & axi_active & s_axi_awvalid & s_axi_wvalid;
  assign read_accepted = read_ready_q & link_open & axi_active & s_axi_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (link_open & s_axi_awvalid & s_axi_wvalid) begin
            state <= ACCEPT_WRITE;
            write_ready_q <= 1'b1;
          end else if (link_open & s_axi_arvalid) begin
            state <= ACCEPT_READ;
            read_ready_q <= 1'b1;
          end
        end
        ACCEPT_WRITE: begin
          write_ready_q <= 1'b0;
          if (write_accepted) begin
            state <= CORE;
            request <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        ACCEPT_READ: begin
          read_ready_q <= 1'b0;
          if (read_accepted) begin
            state <= CORE;
            request <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        CORE: begin
          if (complete | ~link_open) begin
            request <= 1'b0;
            if (request_write) begin
              state <= RESPOND_WRITE;
            end else begin
              state <= RESPOND_READ;
            end
          end
        end
        RESPOND_WRITE: begin
          if (s_axi_bready) begin
            state <= IDLE;
          end
        end
        RESPOND_READ: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
        // Recovery from an unused encoding
        default: begin
          state <= IDLE;
          write_ready_q <= 1'b0;
          read_ready_q <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_accepted) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
    end else if (read_accepted) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
    end
  end

  // Responses
  // An access whose core side is reset completes with SLVERR and data 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
      read_data_q <= '0;
    end else if ((state == CORE) & (complete | ~link_open)) begin
      if (~link_open) begin
        error_q <= 1'b1;
        read_data_q <= '0;
      end else begin
        error_q <= response_error;
        read_data_q <= response_data;
      end
    end
  end

  assign s_axi_bvalid = (state == RESPOND_WRITE) & axi_active;
  assign s_axi_bresp = error_q ? SLVERR : OKAY;
  assign s_axi_rvalid = (state == RESPOND_READ) & axi_active;
  assign s_axi_rresp = error_q ? SLVERR : OKAY;
  assign s_axi_rdata = read_data_q;

  // Interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= core_irq;
    end
  end

endmodule
