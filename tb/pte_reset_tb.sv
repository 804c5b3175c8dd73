// ==========================================================================
// pte_reset_tb.sv  Control outputs known after every reset
// ==========================================================================

`timescale 1ns/1ps

module pte_reset_tb;

  localparam real CORE_PERIOD = 1.0667;
  localparam int  SETTLE_EDGES = 8;

  logic         core_clk;
  logic         axi_clk;
  logic         ts_clk;
  logic         syn_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         ts_rst_n;
  logic         syn_rst_n;

  logic         ts_rec_valid;
  logic         ts_rec_ready;
  logic [127:0] ts_rec_data;

  logic         syn_phase_valid;
  logic [3:0]   syn_phase_slot;
  logic [34:0]  syn_phase_data;
  logic         syn_ctrl_valid;
  logic [2:0]   syn_ctrl_slot;
  logic [42:0]  syn_ctrl_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  logic [15:0]  scan_out;

  pte dut (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .ts_clk          (ts_clk),
    .syn_clk         (syn_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .ts_rst_n        (ts_rst_n),
    .syn_rst_n       (syn_rst_n),
    .ts_rec_valid    (ts_rec_valid),
    .ts_rec_ready    (ts_rec_ready),
    .ts_rec_data     (ts_rec_data),
    .syn_phase_valid (syn_phase_valid),
    .syn_phase_slot  (syn_phase_slot),
    .syn_phase_data  (syn_phase_data),
    .syn_ctrl_valid  (syn_ctrl_valid),
    .syn_ctrl_slot   (syn_ctrl_slot),
    .syn_ctrl_data   (syn_ctrl_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (3'b000),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (4'hF),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'b000),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  initial begin
    core_clk = 0;
    axi_clk = 0;
    #(0.25);
    forever begin
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    ts_clk = 0;
    #(0.91);
    forever #(1.28) ts_clk = ~ts_clk;
  end

  initial begin
    syn_clk = 0;
    #(2.37);
    forever #(3.2) syn_clk = ~syn_clk;
  end

  // ------------------------------------------------------------------------
  // Control output monitor
  // ------------------------------------------------------------------------

  // A reset has acted once its pin has been low for SETTLE_EDGES edges of
  // its own clock. From then on every control output must be 0 or 1.
  int unsigned core_low;
  int unsigned axi_low;
  int unsigned ts_low;
  int unsigned syn_low;
  bit          armed;
  int unsigned checked;
  int unsigned unknown;
  string       phase_name;

  always @(posedge core_clk) if (!core_rst_n && core_low < 1000) core_low++;
  always @(posedge axi_clk)  if (!axi_rst_n && axi_low < 1000) axi_low++;
  always @(posedge ts_clk)   if (!ts_rst_n && ts_low < 1000) ts_low++;
  always @(posedge syn_clk)  if (!syn_rst_n && syn_low < 1000) syn_low++;

  int unsigned responses;
  int unsigned control_words;
  int unsigned records;

  always @(posedge axi_clk) if (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1) responses++;
  always @(posedge syn_clk) if (syn_ctrl_valid === 1'b1) control_words++;
  always @(posedge ts_clk)  if (ts_rec_valid && ts_rec_ready === 1'b1) records++;

  always @(negedge core_clk)
    if (armed) begin
      logic [7:0] outputs;
      outputs = {ts_rec_ready, syn_ctrl_valid, s_axi_awready, s_axi_wready,
                 s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq};
      checked++;
      if ($isunknown(outputs)) begin
        unknown++;
        if (unknown <= 10)
          $display("%0.3f ns (%s): unknown control output, ts_rec_ready %b syn_ctrl_valid %b awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                   $realtime, phase_name, ts_rec_ready, syn_ctrl_valid, s_axi_awready, s_axi_wready,
                   s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq);
      end
    end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  task automatic after_axi_edge();
    @(posedge axi_clk);
    #(0.1);
  endtask

  // Ready is seen just after the edge that raised it, and the transfer takes
  // place on the next edge. Waits are bounded, because a reset may cut an
  // access and this bench judges only the control outputs.
  task automatic axi_read(input logic [15:0] address);
    after_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    for (int cycle = 0; cycle < 100 && !(s_axi_arready === 1'b1); cycle++) after_axi_edge();
    after_axi_edge();
    s_axi_arvalid = 0;
    for (int cycle = 0; cycle < 200 && !(s_axi_rvalid === 1'b1); cycle++) after_axi_edge();
    after_axi_edge();
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    after_axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    for (int cycle = 0; cycle < 100 && !(s_axi_awready === 1'b1); cycle++) after_axi_edge();
    after_axi_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    for (int cycle = 0; cycle < 200 && !(s_axi_bvalid === 1'b1); cycle++) after_axi_edge();
    after_axi_edge();
  endtask

  // Records of every port and phase words of every slot, ready or not
  task automatic traffic(input int unsigned words);
    fork
      for (int word = 0; word < words; word++) begin
        @(posedge ts_clk);
        #(0.1);
        ts_rec_valid = 1;
        ts_rec_data = {4'(word), 2'(word % 5 == 4), 2'b00, 30'(1000 * word), 30'(1000 * word + 300),
                       30'(1000 * word + 350), 30'(1000 * word + 640)};
      end
      for (int word = 0; word < words / 2; word++) begin
        @(posedge syn_clk);
        #(0.1);
        syn_phase_valid = 1;
        syn_phase_slot = 4'(word % 12);
        syn_phase_data = 35'(word * 70001);
      end
    join
    @(posedge ts_clk);
    #(0.1);
    ts_rec_valid = 0;
    @(posedge syn_clk);
    #(0.1);
    syn_phase_valid = 0;
  endtask

  task automatic pulse(input int unsigned which, input string name);
    phase_name = name;
    fork
      traffic(40);
      axi_read(16'h1000);
      begin
        repeat (6) @(posedge core_clk);
        #(0.3);
        case (which)
          0: core_rst_n = 0;
          1: axi_rst_n = 0;
          2: ts_rst_n = 0;
          default: syn_rst_n = 0;
        endcase
        repeat (24) @(posedge core_clk);
        #(0.4);
        case (which)
          0: core_rst_n = 1;
          1: axi_rst_n = 1;
          2: ts_rst_n = 1;
          default: syn_rst_n = 1;
        endcase
      end
    join
    repeat (12) @(posedge syn_clk);
    axi_write(16'h0014, 32'h00FF_3F03);
    axi_read(16'h0000);
  endtask

  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    ts_rst_n = 0;
    syn_rst_n = 0;
    ts_rec_valid = 0;
    ts_rec_data = '0;
    syn_phase_valid = 0;
    syn_phase_slot = '0;
    syn_phase_data = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 1;
    armed = 0;
    responses = 0;
    control_words = 0;
    records = 0;
    checked = 0;
    unknown = 0;
    phase_name = "power-up";

    // power-up
    wait (core_low >= SETTLE_EDGES && axi_low >= SETTLE_EDGES && ts_low >= SETTLE_EDGES && syn_low >= SETTLE_EDGES);
    armed = 1;
    #(3.1);
    ts_rst_n = 1;
    #(4.7);
    syn_rst_n = 1;
    #(2.2);
    axi_rst_n = 1;
    #(1.3);
    core_rst_n = 1;
    repeat (12) @(posedge syn_clk);
    axi_write(16'h0014, 32'h00FF_3F03);
    axi_write(16'h0200, 32'h0000_0011);
    traffic(60);
    axi_read(16'h0000);

    // each domain alone
    pulse(0, "core_rst_n");
    pulse(1, "axi_rst_n");
    pulse(2, "ts_rst_n");
    pulse(3, "syn_rst_n");
    repeat (40) @(posedge core_clk);

    $display("traffic: %0d records taken, %0d control words, %0d responses", records, control_words, responses);
    $display("reset_xstate: %0d of %0d samples of the control outputs unknown", unknown, checked);
    $display("FIGURE reset_xstate_unknown %0d", unknown);
    if (checked > 1000 && unknown == 0) $display("RESET XSTATE PASS");
    else $display("RESET XSTATE FAIL");
    $finish;
  end

  initial begin
    #(20000.0);
    $display("RESET XSTATE FAIL watchdog");
    $finish;
  end

endmodule
