// ==========================================================================
// pte_regs.sv  Register file and indirect reads
// ==========================================================================

module pte_regs
  import pte_pkg::*;
#(
    parameter int CHANNELS = 4
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   axi_phase,
    input  logic                   request,
    input  logic                   request_write,
    input  logic [15:2]            request_address,
    input  logic [31:0]            request_data,
    output logic                   complete,
    output logic                   response_error,
    output logic [31:0]            response_data,
    output logic                   irq,

    output logic [5:0]             region_enable,
    output logic                   flush_r1,
    output logic                   flush_r2,
    output logic                   flush_r3,

    input  logic                   rx_pulse,
    input  logic                   drop_pulse,
    output logic [16*32-1:0]       asym,

    input  logic [16*8-1:0]        win_count,
    input  logic [15:0]            win_busy,
    input  logic [15:0]            win_fresh,
    input  logic [15:0]            win_min_valid,
    input  logic [16*64-1:0]       win_min,

    input  logic [45:0]            est_offset,
    input  logic [29:0]            est_freq,
    input  logic                   est_valid,
    input  logic                   est_converged,
    input  logic [4:0]             est_emin,
    output logic [15:0]            cfg_r_pkt,
    output logic [15:0]            cfg_r_line,
    output logic [15:0]            cfg_q_pkt,
    output logic [15:0]            cfg_q_line,
    output logic [15:0]            cfg_kf_pkt,
    output logic [15:0]            cfg_kf_line,
    output logic [23:0]            cfg_pkt_timeout,
    output logic [23:0]            cfg_line_timeout,
    output logic [4:0]             cfg_conv_exp,
    output logic                   est_ind_req,
    output logic [4:0]             est_ind_index,
    input  logic                   est_ind_ack,
    input  logic [91:0]            est_ind_data,

    output logic [31:0]            cfg_slip_limit,
    output logic [7:0]             cfg_settle,
    input  logic [7:0]             slip_pulse,
    input  logic [8*8-1:0]         slip_count,
    input  logic [7:0]             line_valid,

    output logic [CHANNELS*2-1:0]  source,
    output logic [CHANNELS*3-1:0]  line_select,
    output logic [CHANNELS-1:0]    select_write,
    output logic [CHANNELS*32-1:0] phase_offset,
    output logic [CHANNELS*16-1:0] kp_ref,
    output logic [CHANNELS*16-1:0] ki_ref,
    output logic [CHANNELS*16-1:0] kp_out,
    output logic [CHANNELS*16-1:0] ki_out,
    input  logic [CHANNELS-1:0]    in_holdover,
    input  logic [CHANNELS-1:0]    holdover_entry,

    output logic [3:0]             cfg_hold_log,
    output logic [3:0]             cfg_mean_log,
    input  logic [CHANNELS*32-1:0] hold_freq,
    input  logic [CHANNELS*16-1:0] valid_count,
    output logic                   hold_ind_req,
    output logic                   hold_ind_store,
    output logic [7:0]             hold_ind_addr,
    input  logic                   hold_ind_ack,
    input  logic [63:0]            hold_ind_data
);

  localparam int ESTIMATOR_ENTRIES = 24;
  localparam logic [7:0] REVISION = 8'h16;
  localparam logic [31:0] PARAMS = {8'd0, REVISION, 16'((holdover_depth(CHANNELS) << 8) | CHANNELS)};
  localparam logic [31:0] IRQ_BITS = 32'h01FF_3F03;

  // Word offsets of the global registers
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] PARAMETERS = 6'h01;
  localparam logic [5:0] REGION_ENABLE = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] IRQ_STATUS = 6'h04;
  localparam logic [5:0] IRQ_ENABLE = 6'h05;
  localparam logic [5:0] RX_COUNT = 6'h06;
  localparam logic [5:0] DROP_COUNT = 6'h07;
  localparam logic [5:0] COMBINED_OFFSET_LO = 6'h08;
  localparam logic [5:0] COMBINED_OFFSET_HI = 6'h09;
  localparam logic [5:0] COMBINED_FREQ = 6'h0A;
  localparam logic [5:0] EST_R_PKT = 6'h10;
  localparam logic [5:0] EST_R_LINE = 6'h11;
  localparam logic [5:0] EST_Q_PKT = 6'h12;
  localparam logic [5:0] EST_Q_LINE = 6'h13;
  localparam logic [5:0] EST_KF_PKT = 6'h14;
  localparam logic [5:0] EST_KF_LINE = 6'h15;
  localparam logic [5:0] PKT_TIMEOUT = 6'h16;
  localparam logic [5:0] LINE_TIMEOUT = 6'h17;
  localparam logic [5:0] CONV_EXP = 6'h18;
  localparam logic [5:0] SLIP_LIMIT = 6'h20;
  localparam logic [5:0] SETTLE = 6'h21;
  localparam logic [5:0] SLIP_COUNT_LOW = 6'h22;
  localparam logic [5:0] SLIP_COUNT_HIGH = 6'h23;
  localparam logic [5:0] LINE_STATUS = 6'h24;
  localparam logic [5:0] HOLD_CONTROL = 6'h28;

  // Word offsets in a channel block
  localparam logic [2:0] SELECT = 3'd0;
  localparam logic [2:0] PHASE_OFFSET = 3'd1;
  localparam logic [2:0] KP_REF = 3'd2;
  localparam logic [2:0] KI_REF = 3'd3;
  localparam logic [2:0] KP_OUT = 3'd4;
  localparam logic [2:0] KI_OUT = 3'd5;
  localparam logic [2:0] CHANNEL_STATUS = 3'd6;
  localparam logic [2:0] HOLD_FREQ = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_ESTIMATOR,
    WAIT_HOLDOVER,
    DONE
  } access_state_t;

  access_state_t state;

  logic axi_phase_q;
  logic axi_phase_previous;
  logic axi_edge_next;

  logic write_q;
  logic [15:2] address_q;
  logic [31:0] data_q;

  logic global_hit;
  logic asym_hit;
  logic channel_hit;
  logic window_hit;
  logic window_status_hit;
  logic estimator_hit;
  logic holdover_hit;
  logic [5:0] global_word;
  logic [3:0] port_index;
  logic [2:0] channel_index;
  logic [2:0] channel_word;
  logic [4:0] entry_index;

  logic mapped;
  logic writable;
  logic [31:0] read_value;
  logic write_strobe;
  logic access_error;

  logic [5:0] enable_q;
  logic [2:0] flush_count [3];
  logic [31:0] irq_status;
  logic [31:0] irq_enable;
  logic [31:0] irq_events;
  logic est_valid_q;
  logic est_converged_q;
  logic ingest_clocked;
  logic [31:0] rx_count;
  logic [31:0] drop_count;
  logic [13:0] combined_high;

  logic [31:0] asym_register [16];
  logic [1:0] source_register [CHANNELS];
  logic [2:0] line_register [CHANNELS];
  logic [31:0] phase_offset_register [CHANNELS];
  logic [15:0] kp_ref_register [CHANNELS];
  logic [15:0] ki_ref_register [CHANNELS];
  logic [15:0] kp_out_register [CHANNELS];
  logic [15:0] ki_out_register [CHANNELS];
  logic [CHANNELS*32-1:0] channel_read;

  // axi_clk phase
  // axi_edge_next is high in the core cycle that ends on an axi_clk edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_phase_q <= 1'b0;
      axi_phase_previous <= 1'b0;
    end else begin
      axi_phase_q <= axi_phase;
      axi_phase_previous <= axi_phase_q;
    end
  end

  assign axi_edge_next = axi_phase_q ^ axi_phase_previous;

  // Access sequence
  // A request is taken once, and its completion is held to the next
  // axi_clk edge. A request that falls before then was cancelled by an
  // axi_clk reset. Only the state reads the request, so the path from
  // axi_clk ends in a few gates.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (~request) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          state <= DECODE;
        end
        DECODE: begin
          if (estimator_hit & ~access_error) begin
            state <= WAIT_ESTIMATOR;
          end else if (holdover_hit & ~access_error) begin
            state <= WAIT_HOLDOVER;
          end else begin
            state <= DONE;
          end
        end
        WAIT_ESTIMATOR: begin
          if (est_ind_ack | ~enable_q[2]) begin
            state <= DONE;
          end
        end
        WAIT_HOLDOVER: begin
          if (hold_ind_ack | ~enable_q[5]) begin
            state <= DONE;
          end
        end
        default: begin
          if (axi_edge_next) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign complete = state == DONE;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  // Address decode
  assign global_hit = address_q[15:8] == 8'h00;
  assign asym_hit = address_q[15:6] == 10'h004;
  assign channel_hit = (address_q[15:8] == 8'h02) & (address_q[7:5] < 3'(CHANNELS));
  assign window_hit = address_q[15:7] == 9'h010;
  assign window_status_hit = address_q[15:6] == 10'h030;
  assign estimator_hit = address_q[15:9] == 7'h08;
  assign holdover_hit = address_q[15:12] == 4'h4;

  assign global_word = address_q[7:2];
  assign port_index = window_hit ? address_q[6:3] : address_q[5:2];
  assign channel_index = address_q[7:5];
  assign channel_word = address_q[4:2];
  assign entry_index = address_q[8:4];

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    if (global_hit) begin
      case (global_word)
        ID: begin
          read_value = BLOCK_ID;
        end
        PARAMETERS: begin
          read_value = PARAMS;
        end
        REGION_ENABLE: begin
          read_value = 32'(enable_q);
          writable = 1'b1;
        end
        STATUS: begin
          read_value = {11'd0, est_emin, 2'd0, 6'(in_holdover), 6'd0, est_converged, est_valid};
        end
        IRQ_STATUS: begin
          read_value = irq_status;
          writable = 1'b1;
        end
        IRQ_ENABLE: begin
          read_value = irq_enable;
          writable = 1'b1;
        end
        RX_COUNT: begin
          read_value = rx_count;
        end
        DROP_COUNT: begin
          read_value = drop_count;
        end
        COMBINED_OFFSET_LO: begin
          read_value = est_offset[31:0];
        end
        COMBINED_OFFSET_HI: begin
          read_value = {{18{combined_high[13]}}, combined_high};
        end
        COMBINED_FREQ: begin
          read_value = {{2{est_freq[29]}}, est_freq};
        end
        EST_R_PKT: begin
          read_value = 32'(cfg_r_pkt);
          writable = 1'b1;
        end
        EST_R_LINE: begin
          read_value = 32'(cfg_r_line);
          writable = 1'b1;
        end
        EST_Q_PKT: begin
          read_value = 32'(cfg_q_pkt);
          writable = 1'b1;
        end
        EST_Q_LINE: begin
          read_value = 32'(cfg_q_line);
          writable = 1'b1;
        end
        EST_KF_PKT: begin
          read_value = 32'(cfg_kf_pkt);
          writable = 1'b1;
        end
        EST_KF_LINE: begin
          read_value = 32'(cfg_kf_line);
          writable = 1'b1;
        end
        PKT_TIMEOUT: begin
          read_value = 32'(cfg_pkt_timeout);
          writable = 1'b1;
        end
        LINE_TIMEOUT: begin
          read_value = 32'(cfg_line_timeout);
          writable = 1'b1;
        end
        CONV_EXP: begin
          read_value = 32'(cfg_conv_exp);
          writable = 1'b1;
        end
        SLIP_LIMIT: begin
          read_value = cfg_slip_limit;
          writable = 1'b1;
        end
        SETTLE: begin
          read_value = 32'(cfg_settle);
          writable = 1'b1;
        end
        SLIP_COUNT_LOW: begin
          read_value = slip_count[31:0];
        end
        SLIP_COUNT_HIGH: begin
          read_value = slip_count[63:32];
        end
        LINE_STATUS: begin
          read_value = 32'(line_valid);
        end
        HOLD_CONTROL: begin
          read_value = {20'd0, cfg_mean_log, 4'd0, cfg_hold_log};
          writable = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else if (asym_hit) begin
      read_value = asym_register[port_index];
      writable = 1'b1;
    end else if (channel_hit) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_index == 3'(c)) begin
          read_value = channel_read[32*c +: 32];
        end
      end
      writable = channel_word < CHANNEL_STATUS;
    end else if (window_hit) begin
      read_value = win_min[64*port_index + 32*address_q[2] +: 32];
    end else if (window_status_hit) begin
      read_value = {15'd0, win_min_valid[port_index], 6'd0, win_fresh[port_index], win_busy[port_index], win_count[8*port_index +: 8]};
    end else if (~estimator_hit & ~holdover_hit) begin
      mapped = 1'b0;
    end
  end

  // Read-only registers and the indirect windows refuse writes, and an
  // indirect read of a region that is off is refused at once.
  always_comb begin
    access_error = ~mapped;
    if (write_q & ~writable) begin
      access_error = 1'b1;
    end
    if (estimator_hit & ((entry_index >= 5'(ESTIMATOR_ENTRIES)) | ~enable_q[2])) begin
      access_error = 1'b1;
    end
    if (holdover_hit & ~enable_q[5]) begin
      access_error = 1'b1;
    end
  end

  assign write_strobe = (state == DECODE) & write_q & ~access_error;

  // Response
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      response_error <= access_error;
      if (access_error | write_q) begin
        response_data <= '0;
      end else begin
        response_data <= read_value;
      end
    end else if (state == WAIT_ESTIMATOR) begin
      if (~enable_q[2]) begin
        response_error <= 1'b1;
        response_data <= '0;
      end else begin
        case (address_q[3:2])
          2'd0: response_data <= est_ind_data[77:46];
          2'd1: response_data <= {{18{est_ind_data[91]}}, est_ind_data[91:78]};
          2'd2: response_data <= {{2{est_ind_data[45]}}, est_ind_data[45:16]};
          default: response_data <= {16'd0, est_ind_data[15:0]};
        endcase
      end
    end else if (state == WAIT_HOLDOVER) begin
      if (~enable_q[5]) begin
        response_error <= 1'b1;
        response_data <= '0;
      end else if (address_q[2]) begin
        response_data <= hold_ind_data[63:32];
      end else begin
        response_data <= hold_ind_data[31:0];
      end
    end
  end

  // Indirect requests
  assign est_ind_req = (state == WAIT_ESTIMATOR) & enable_q[2];
  assign est_ind_index = entry_index;
  assign hold_ind_req = (state == WAIT_HOLDOVER) & enable_q[5];
  assign hold_ind_store = address_q[11];
  assign hold_ind_addr = address_q[10:3];

  // Regions
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 6'h3F;
    end else if (write_strobe & global_hit & (global_word == REGION_ENABLE)) begin
      enable_q <= data_q[5:0];
    end
  end

  assign region_enable = enable_q;

  // A region is flushed on the first four edges of its gated clock, which
  // opens one cycle after the enable flop.
  for (genvar region = 0; region < 3; region++) begin : g_flush
    logic opening;

    assign opening = write_strobe & global_hit & (global_word == REGION_ENABLE) & data_q[region] & ~enable_q[region];

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_count[region] <= '0;
      end else if (opening) begin
        flush_count[region] <= 3'd4;
      end else if (flush_count[region] != '0) begin
        flush_count[region] <= flush_count[region] - 3'd1;
      end
    end
  end

  assign flush_r1 = flush_count[0] != '0;
  assign flush_r2 = flush_count[1] != '0;
  assign flush_r3 = flush_count[2] != '0;

  // Interrupts
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid_q <= 1'b0;
      est_converged_q <= 1'b0;
    end else begin
      est_valid_q <= est_valid;
      est_converged_q <= est_converged;
    end
  end

  // R1's registers hold their last value while its clock is off, so a drop
  // pulse sets the interrupt only if R1 was clocked on the edge that made
  // it. ingest_clocked holds the gate's enable of that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_clocked <= 1'b1;
    end else begin
      ingest_clocked <= enable_q[0];
    end
  end

  assign irq_events = {7'd0, drop_pulse & ingest_clocked, slip_pulse, 2'd0, 6'(holdover_entry), 6'd0, est_converged & ~est_converged_q, est_valid_q & ~est_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else if (write_strobe & global_hit & (global_word == IRQ_STATUS)) begin
      irq_status <= (irq_status & ~data_q) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
    end else if (write_strobe & global_hit & (global_word == IRQ_ENABLE)) begin
      irq_enable <= data_q & IRQ_BITS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Counters. The ingest's pulses are registers of R1, which keep their
  // last value while R1's clock is off, so a pulse counts only if R1's
  // enable was set on the edge that made it, as for IRQ_STATUS bit 24.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_count <= '0;
      drop_count <= '0;
    end else begin
      if (rx_pulse & ingest_clocked) begin
        rx_count <= rx_count + 32'd1;
      end
      if (drop_pulse & ingest_clocked) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  // A read of the low word of C captures its high word, so the pair is
  // read from one value.
  always_ff @(posedge clk) begin
    if (rst) begin
      combined_high <= '0;
    end else if ((state == DECODE) & ~write_q & global_hit & (global_word == COMBINED_OFFSET_LO)) begin
      combined_high <= est_offset[45:32];
    end
  end

  // Estimator and line settings
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_r_pkt <= 16'h3400;
      cfg_r_line <= 16'h3400;
      cfg_q_pkt <= 16'h0001;
      cfg_q_line <= 16'h0001;
      cfg_kf_pkt <= 16'h0100;
      cfg_kf_line <= 16'h0100;
      cfg_pkt_timeout <= 24'hFF_FFFF;
      cfg_line_timeout <= 24'hFF_FFFF;
      cfg_conv_exp <= 5'h0A;
      cfg_slip_limit <= 32'h0001_0000;
      cfg_settle <= 8'h04;
      cfg_hold_log <= 4'h4;
      cfg_mean_log <= 4'h3;
    end else if (write_strobe & global_hit) begin
      case (global_word)
        EST_R_PKT: cfg_r_pkt <= data_q[15:0];
        EST_R_LINE: cfg_r_line <= data_q[15:0];
        EST_Q_PKT: cfg_q_pkt <= data_q[15:0];
        EST_Q_LINE: cfg_q_line <= data_q[15:0];
        EST_KF_PKT: cfg_kf_pkt <= data_q[15:0];
        EST_KF_LINE: cfg_kf_line <= data_q[15:0];
        PKT_TIMEOUT: cfg_pkt_timeout <= data_q[23:0];
        LINE_TIMEOUT: cfg_line_timeout <= data_q[23:0];
        CONV_EXP: cfg_conv_exp <= data_q[4:0];
        SLIP_LIMIT: cfg_slip_limit <= data_q;
        SETTLE: cfg_settle <= data_q[7:0];
        HOLD_CONTROL: begin
          cfg_hold_log <= data_q[3:0];
          cfg_mean_log <= data_q[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Port asymmetry
  for (genvar p = 0; p < 16; p++) begin : g_asym
    always_ff @(posedge clk) begin
      if (rst) begin
        asym_register[p] <= '0;
      end else if (write_strobe & asym_hit & (port_index == 4'(p))) begin
        asym_register[p] <= data_q;
      end
    end

    assign asym[32*p +: 32] = asym_register[p];
  end

  // Channel settings
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic selected;

    assign selected = write_strobe & channel_hit & (channel_index == 3'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        source_register[c] <= 2'd2;
        line_register[c] <= '0;
        phase_offset_register[c] <= '0;
        kp_ref_register[c] <= 16'h0400;
        ki_ref_register[c] <= 16'h0010;
        kp_out_register[c] <= 16'h0400;
        ki_out_register[c] <= 16'h0010;
      end else if (selected) begin
        case (channel_word)
          SELECT: begin
            source_register[c] <= data_q[1:0];
            line_register[c] <= data_q[6:4];
          end
          PHASE_OFFSET: phase_offset_register[c] <= data_q;
          KP_REF: kp_ref_register[c] <= data_q[15:0];
          KI_REF: ki_ref_register[c] <= data_q[15:0];
          KP_OUT: kp_out_register[c] <= data_q[15:0];
          KI_OUT: ki_out_register[c] <= data_q[15:0];
          default: begin
          end
        endcase
      end
    end

    always_comb begin
      case (channel_word)
        SELECT: channel_read[32*c +: 32] = {25'd0, line_register[c], 2'd0, source_register[c]};
        PHASE_OFFSET: channel_read[32*c +: 32] = phase_offset_register[c];
        KP_REF: channel_read[32*c +: 32] = 32'(kp_ref_register[c]);
        KI_REF: channel_read[32*c +: 32] = 32'(ki_ref_register[c]);
        KP_OUT: channel_read[32*c +: 32] = 32'(kp_out_register[c]);
        KI_OUT: channel_read[32*c +: 32] = 32'(ki_out_register[c]);
        CHANNEL_STATUS: channel_read[32*c +: 32] = {valid_count[16*c +: 16], 15'd0, in_holdover[c]};
        HOLD_FREQ: channel_read[32*c +: 32] = hold_freq[32*c +: 32];
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        select_write[c] <= 1'b0;
      end else begin
        select_write[c] <= selected & (channel_word == SELECT);
      end
    end

    assign source[2*c +: 2] = source_register[c];
    assign line_select[3*c +: 3] = line_register[c];
    assign phase_offset[32*c +: 32] = phase_offset_register[c];
    assign kp_ref[16*c +: 16] = kp_ref_register[c];
    assign ki_ref[16*c +: 16] = ki_ref_register[c];
    assign kp_out[16*c +: 16] = kp_out_register[c];
    assign ki_out[16*c +: 16] = ki_out_register[c];
  end

endmodule
