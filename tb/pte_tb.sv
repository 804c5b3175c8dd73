// ==========================================================================
// pte_tb.sv  Milkwort-PTE self-checking top-level testbench
// ==========================================================================

`timescale 1ns/1ps

module pte_tb;

  // ------------------------------------------------------------------------
  // Command codes
  // ------------------------------------------------------------------------

  localparam logic [7:0] OP_WAIT        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_POLL        = 8'h04;
  localparam logic [7:0] OP_TS_GO       = 8'h05;
  localparam logic [7:0] OP_TS_WAIT     = 8'h06;
  localparam logic [7:0] OP_SYN_GO      = 8'h07;
  localparam logic [7:0] OP_SYN_WAIT    = 8'h08;
  localparam logic [7:0] OP_CW_CHECK    = 8'h09;
  localparam logic [7:0] OP_RX_CHECK    = 8'h0B;
  localparam logic [7:0] OP_TS_MARK     = 8'h0C;
  localparam logic [7:0] OP_RESET       = 8'h0D;
  localparam logic [7:0] OP_FIGURE      = 8'h0E;
  localparam logic [7:0] OP_TS_FIGURE   = 8'h0F;
  localparam logic [7:0] OP_TS_MEASURE  = 8'h10;
  localparam logic [7:0] OP_EST_STEP    = 8'h11;
  localparam logic [7:0] OP_IRQ         = 8'h12;
  localparam logic [7:0] OP_WATCHDOG    = 8'h13;
  localparam logic [7:0] OP_END         = 8'h14;
  localparam logic [7:0] OP_PAIR        = 8'h15;
  localparam logic [7:0] OP_SPLIT       = 8'h16;
  localparam logic [7:0] OP_TS_AT       = 8'h17;
  localparam logic [7:0] OP_RESET_EDGE  = 8'h18;
  localparam logic [7:0] OP_SYN_AT      = 8'h19;
  localparam logic [7:0] OP_READ_ANY    = 8'h1A;

  localparam int COMMANDS = 8192;
  localparam int RECORDS  = 16384;
  localparam int WORDS    = 16384;
  localparam int EXPECTED = 65536;
  localparam int RECEIVED = 16384;

  // ------------------------------------------------------------------------
  // Ports of the block
  // ------------------------------------------------------------------------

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
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------------

  logic [127:0] commands [COMMANDS];
  logic [143:0] records  [RECORDS];
  logic [63:0]  words    [WORDS];
  logic [63:0]  expected [EXPECTED];
  logic [63:0]  received [RECEIVED];

  string test_name;
  real   core_period;
  bit    finished;
  bit    keep_going;
  int    failures;
  string first_failure;

  // +keep_going reports every failed check and gives the verdict at the end.
  task automatic fail(input string reason);
    if (!finished) begin
      $display("%0.3f ns: %s", $realtime, reason);
      if (failures == 0) first_failure = reason;
      failures++;
      if (!keep_going || reason.substr(0, 7) == "watchdog") begin
        finished = 1;
        $display("BENCH FAIL test=%s %s", test_name, first_failure);
        $finish;
      end
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1;
      if (failures > 0) $display("BENCH FAIL test=%s %0d failed checks, first: %s", test_name, failures, first_failure);
      else $display("BENCH PASS");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // axi_clk is toggled in the same process as core_clk, so its rising edge
  // lands in the same time step as every second core_clk rising edge. Both
  // phases are whole picoseconds, so the bench can place a reset pin on any
  // picosecond of the cycle.
  localparam int CORE_START_PS = 250;

  int core_period_ps;

  initial begin
    real high;
    real low;
    core_clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0667;
    core_period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    low = core_period_ps / 1000.0 - high;
    #(CORE_START_PS / 1000.0);
    forever begin
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(high);
      core_clk = 0;
      #(low);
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
  // Sample points
  // ------------------------------------------------------------------------

  // The bench drives just after a rising edge and samples just before the
  // next one. A process that resumes on the edge itself may see the flops of
  // that edge either before or after they update.
  localparam real AHEAD = 0.08;

  event ts_sample;
  event axi_sample;
  event syn_sample;

  always @(negedge ts_clk) begin
    #(1.28 - AHEAD);
    -> ts_sample;
  end

  always @(negedge axi_clk) begin
    #(core_period - AHEAD);
    -> axi_sample;
  end

  always @(negedge syn_clk) begin
    #(3.2 - AHEAD);
    -> syn_sample;
  end

  task automatic after_edge(input bit late);
    if (late) begin
      @(negedge axi_clk);
      #(0.1);
    end else begin
      @(posedge axi_clk);
      #(0.1);
    end
  endtask

  // ------------------------------------------------------------------------
  // Reset observers
  // ------------------------------------------------------------------------

  // Rising edges of each port's clock since every reset pin behind the port
  // was last high. A transfer needs the fourth edge at the earliest, the
  // port's own clock being the slower one of each pair.
  int unsigned ts_quiet;
  int unsigned axi_quiet;
  int unsigned syn_quiet;
  bit          checks_on;

  always @(posedge ts_clk or negedge ts_rst_n or negedge core_rst_n)
    if (!ts_rst_n || !core_rst_n) ts_quiet <= 0;
    else if (ts_quiet < 1000) ts_quiet <= ts_quiet + 1;

  always @(posedge axi_clk or negedge axi_rst_n or negedge core_rst_n)
    if (!axi_rst_n || !core_rst_n) axi_quiet <= 0;
    else if (axi_quiet < 1000) axi_quiet <= axi_quiet + 1;

  always @(posedge syn_clk or negedge syn_rst_n or negedge core_rst_n)
    if (!syn_rst_n || !core_rst_n) syn_quiet <= 0;
    else if (syn_quiet < 1000) syn_quiet <= syn_quiet + 1;

  // axi_clk edges since core_rst_n last fell. The slave may still take an
  // access on the first two and answers it with SLVERR and data 0, and its
  // readies are low from the second on.
  int unsigned core_fall_edges = 1000;

  // Edge after the fall of core_rst_n on which an open access was taken, or 0
  int unsigned read_cut_edge;
  int unsigned write_cut_edge;
  int unsigned last_cut_edge;
  bit          read_handshake;
  bit          write_handshake;

  always @(negedge core_rst_n) core_fall_edges = 0;

  // A handshake seen at the sample point is numbered on its edge, because
  // the pin may fall in the last picoseconds before that edge.
  always @(posedge axi_clk) begin
    if (!core_rst_n && core_fall_edges < 1000) core_fall_edges = core_fall_edges + 1;
    if (read_handshake && axi_rst_n && !core_rst_n) begin
      read_cut_edge = core_fall_edges;
      last_cut_edge = read_cut_edge;
    end
    if (write_handshake && axi_rst_n && !core_rst_n) begin
      write_cut_edge = core_fall_edges;
      last_cut_edge = write_cut_edge;
    end
    read_handshake = 0;
    write_handshake = 0;
  end

  always @(ts_sample)
    if (checks_on) begin
      if ((!ts_rst_n || !core_rst_n) && ts_rec_ready)
        fail("ts_rec_ready high while a reset pin is asserted");
      if (ts_rec_valid && ts_rec_ready && ts_quiet < 3 && ts_rst_n && core_rst_n)
        fail($sformatf("record taken on ts_clk edge %0d after reset", ts_quiet + 1));
      if (core_rst_n && ts_rst_n && ts_quiet > 8 && $isunknown(ts_rec_ready))
        fail("ts_rec_ready unknown");
    end

  always @(axi_sample)
    if (checks_on) begin
      if (!axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high while axi_rst_n is asserted");
      if (!core_rst_n && core_fall_edges >= 2 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high before axi_clk edge %0d after core_rst_n fell", core_fall_edges + 1));
      if (axi_rst_n && core_rst_n && axi_quiet < 3
          && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)))
        fail($sformatf("AXI access taken on axi_clk edge %0d after reset", axi_quiet + 1));
      if (!axi_rst_n && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response while axi_rst_n is asserted");
      if (core_rst_n && axi_rst_n && axi_quiet > 8
          && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
        fail("AXI control output unknown");
    end

  // axi_rst_n closes the readies at once, not on the next edge
  always @(negedge axi_rst_n)
    if (checks_on) begin
      #(0.01);
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready still high after axi_rst_n fell");
    end

  // Readies and valids on every change
  // A process woken by one change may run before the other changes of the
  // same time step. The settled state of a step is therefore kept and
  // judged when the next step begins, so every interval between two
  // changes is judged once, however short. core_clk wakes the observer at
  // least twice a cycle.
  realtime     held_at;
  logic [6:0]  held_ports;
  logic [3:0]  held_pins;
  int unsigned held_core_fall;
  int unsigned held_axi_quiet;
  int unsigned held_ts_quiet;
  int unsigned held_syn_quiet;
  bit          held_on;
  int unsigned port_changes;

  task automatic judge_held();
    logic awready, wready, arready, bvalid, rvalid, rec_ready, ctrl_valid;
    logic axi_pin, core_pin, ts_pin, syn_pin;
    {awready, wready, arready, bvalid, rvalid, rec_ready, ctrl_valid} = held_ports;
    {axi_pin, core_pin, ts_pin, syn_pin} = held_pins;
    if (!axi_pin && (awready || wready || arready))
      fail($sformatf("AXI ready high from %0.3f ns while axi_rst_n is asserted", held_at));
    if (!core_pin && held_core_fall >= 2 && (awready || wready || arready))
      fail($sformatf("AXI ready high from %0.3f ns, after axi_clk edge %0d since core_rst_n fell",
                     held_at, held_core_fall));
    if (axi_pin && core_pin && held_axi_quiet < 3 && (awready || wready || arready))
      fail($sformatf("AXI ready high from %0.3f ns, before axi_clk edge 3 after reset", held_at));
    if (awready !== wready)
      fail($sformatf("awready %b and wready %b differ from %0.3f ns", awready, wready, held_at));
    if (!axi_pin && (bvalid || rvalid))
      fail($sformatf("AXI response valid from %0.3f ns while axi_rst_n is asserted", held_at));
    if ((!ts_pin || !core_pin) && rec_ready)
      fail($sformatf("ts_rec_ready high from %0.3f ns while a reset pin is asserted", held_at));
    if (ts_pin && core_pin && held_ts_quiet < 3 && rec_ready)
      fail($sformatf("ts_rec_ready high from %0.3f ns, before ts_clk edge 3 after reset", held_at));
    if ((!syn_pin || !core_pin) && ctrl_valid)
      fail($sformatf("syn_ctrl_valid high from %0.3f ns while a reset pin is asserted", held_at));
    if (syn_pin && core_pin && held_syn_quiet < 3 && ctrl_valid)
      fail($sformatf("syn_ctrl_valid high from %0.3f ns, before syn_clk edge 3 after reset", held_at));
  endtask

  always @(s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, ts_rec_ready,
           syn_ctrl_valid, axi_rst_n, core_rst_n, ts_rst_n, syn_rst_n, core_fall_edges, axi_quiet,
           ts_quiet, syn_quiet, core_clk) begin
    if ($realtime > held_at && held_on) judge_held();
    if (held_ports !== {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                             ts_rec_ready, syn_ctrl_valid})
      port_changes++;
    held_ports = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                  ts_rec_ready, syn_ctrl_valid};
    held_pins = {axi_rst_n, core_rst_n, ts_rst_n, syn_rst_n};
    held_core_fall = core_fall_edges;
    held_axi_quiet = axi_quiet;
    held_ts_quiet = ts_quiet;
    held_syn_quiet = syn_quiet;
    held_on = checks_on;
    held_at = $realtime;
  end

  always @(syn_sample)
    if (checks_on) begin
      if ((!syn_rst_n || !core_rst_n) && syn_ctrl_valid)
        fail("syn_ctrl_valid high while a reset pin is asserted");
      if (syn_ctrl_valid && syn_quiet < 3 && syn_rst_n && core_rst_n)
        fail($sformatf("control word on syn_clk edge %0d after reset", syn_quiet + 1));
      if (core_rst_n && syn_rst_n && syn_quiet > 8 && $isunknown(syn_ctrl_valid))
        fail("syn_ctrl_valid unknown");
    end

  // ------------------------------------------------------------------------
  // Timestamp link driver
  // ------------------------------------------------------------------------

  int unsigned ts_index;
  int unsigned ts_end;
  int unsigned ts_gap;
  bit          ts_running;
  bit          ts_accept;
  int unsigned ts_taken;
  longint unsigned ts_valid_cycles;
  longint unsigned ts_accepted;

  always @(ts_sample) begin
    ts_accept = ts_rec_valid && ts_rec_ready;
    if (ts_rec_valid) ts_valid_cycles = ts_valid_cycles + 1;
    if (ts_accept) begin
      ts_accepted = ts_accepted + 1;
      ts_taken = ts_taken + 1;
    end
  end

  always @(posedge ts_clk) begin
    #(0.1);
    if (ts_accept) begin
      ts_accept = 0;
      ts_rec_valid = 0;
      ts_index = ts_index + 1;
      if (ts_index < ts_end) ts_gap = records[ts_index][143:128];
      else ts_running = 0;
    end
    if (ts_running && !ts_rec_valid) begin
      if (ts_gap > 0) begin
        ts_gap = ts_gap - 1;
      end else begin
        ts_rec_valid = 1;
        ts_rec_data = records[ts_index][127:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Synthesizer link driver and control word monitor
  // ------------------------------------------------------------------------

  int unsigned syn_index;
  int unsigned syn_end;
  int unsigned syn_gap;
  bit          syn_running;
  int unsigned received_count;
  int unsigned received_mark;

  always @(posedge syn_clk) begin
    #(0.1);
    syn_phase_valid = 0;
    if (syn_running) begin
      if (syn_gap > 0) begin
        syn_gap = syn_gap - 1;
      end else begin
        syn_phase_valid = 1;
        syn_phase_slot = words[syn_index][43:40];
        syn_phase_data = words[syn_index][34:0];
        syn_index = syn_index + 1;
        if (syn_index < syn_end) syn_gap = words[syn_index][63:48];
        else syn_running = 0;
      end
    end
  end

  always @(syn_sample)
    if (syn_ctrl_valid) begin
      if (received_count >= RECEIVED) fail("control word buffer full");
      else received[received_count] = {13'h0, syn_ctrl_slot, 5'h0, syn_ctrl_data};
      received_count = received_count + 1;
    end

  // ------------------------------------------------------------------------
  // AXI master
  // ------------------------------------------------------------------------

  int unsigned reads_open;
  int unsigned writes_open;

  always @(axi_sample)
    if (!axi_rst_n) begin
      reads_open = 0;
      writes_open = 0;
      read_cut_edge = 0;
      write_cut_edge = 0;
    end else begin
      if (s_axi_rvalid && s_axi_rready) begin
        if (reads_open == 0) fail("read response without a read");
        else reads_open = reads_open - 1;
        if (read_cut_edge != 0 && (s_axi_rresp != 2'b10 || s_axi_rdata != 0))
          fail($sformatf("read taken on axi_clk edge %0d after core_rst_n fell answered %0d data %h",
                         read_cut_edge, s_axi_rresp, s_axi_rdata));
        read_cut_edge = 0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (writes_open == 0) fail("write response without a write");
        else writes_open = writes_open - 1;
        if (write_cut_edge != 0 && s_axi_bresp != 2'b10)
          fail($sformatf("write taken on axi_clk edge %0d after core_rst_n fell answered %0d",
                         write_cut_edge, s_axi_bresp));
        write_cut_edge = 0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        reads_open = reads_open + 1;
        read_handshake = 1;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        writes_open = writes_open + 1;
        write_handshake = 1;
      end
      if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
        fail("write address and write data taken on different edges");
    end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input bit late,
                           input int ready_delay, output logic [1:0] response, output bit aborted);
    aborted = 0;
    after_edge(late);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'h5;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = (ready_delay == 0);
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        aborted = 1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) break;
    end
    after_edge(0);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (aborted) return;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        aborted = 1;
        break;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      if (s_axi_bvalid && ready_delay > 0) begin
        ready_delay = ready_delay - 1;
        if (ready_delay == 0) begin
          after_edge(0);
          s_axi_bready = 1;
        end
      end
    end
    after_edge(0);
    s_axi_bready = 1;
  endtask

  task automatic axi_read(input logic [15:0] address, input bit late, input int ready_delay,
                          output logic [31:0] data, output logic [1:0] response, output bit aborted);
    aborted = 0;
    after_edge(late);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = (ready_delay == 0);
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        aborted = 1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) break;
    end
    after_edge(0);
    s_axi_arvalid = 0;
    if (aborted) return;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        aborted = 1;
        break;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      if (s_axi_rvalid && ready_delay > 0) begin
        ready_delay = ready_delay - 1;
        if (ready_delay == 0) begin
          after_edge(0);
          s_axi_rready = 1;
        end
      end
    end
    after_edge(0);
    s_axi_rready = 1;
  endtask

  task automatic read_checked(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit aborted;
    axi_read(address, 0, 0, data, response, aborted);
    if (aborted) fail($sformatf("read of %h cut by axi_rst_n", address));
  endtask

  // ------------------------------------------------------------------------
  // Checks on the control words
  // ------------------------------------------------------------------------

  task automatic check_control_words(input int unsigned first, input int unsigned choices, input int unsigned slack);
    int unsigned place;
    int unsigned length;
    int unsigned count;
    bit matched;
    bit same;
    count = received_count - received_mark;
    place = first;
    matched = 0;
    for (int unsigned choice = 0; choice < choices && !matched; choice++) begin
      length = expected[place][31:0];
      same = (count <= length) && (count + slack >= length);
      for (int unsigned word = 0; word < count && same; word++)
        if (expected[place + 1 + word] != received[received_mark + word]) same = 0;
      matched = same;
      place = place + 1 + length;
    end
    if (!matched) begin
      length = expected[first][31:0];
      $display("control words since mark: %0d received, %0d expected, %0d choices", count, length, choices);
      for (int unsigned word = 0; word < count && word < length; word++)
        if (expected[first + 1 + word] != received[received_mark + word]) begin
          $display("first difference at word %0d: slot %0d data %h, expected slot %0d data %h", word,
                   received[received_mark + word][50:48], received[received_mark + word][42:0],
                   expected[first + 1 + word][50:48], expected[first + 1 + word][42:0]);
          break;
        end
      fail($sformatf("control words differ from the model (check at expected %0d)", first));
    end
    received_mark = received_count;
  endtask

  // ------------------------------------------------------------------------
  // Estimator entry against every allowed elapsed count
  // ------------------------------------------------------------------------

  bit [127:0] alive;

  task automatic check_estimator_step(input int unsigned entry, input int unsigned base,
                                      input int unsigned step, input int unsigned steps);
    logic [31:0] value [4];
    logic [1:0] response;
    bit [127:0] next;
    int unsigned paths;
    int unsigned place;
    bit allowed;
    bit same;
    paths = 2 * steps + 1;
    if (step == 0) alive = 128'h1;
    for (int word = 0; word < 4; word++) begin
      read_checked(16'h1000 + 16'(16 * entry + 4 * word), value[word], response);
      if (response != 2'b00) fail($sformatf("estimator entry %0d read answered %0d", entry, response));
    end
    next = 0;
    for (int unsigned path = 0; path < paths; path++) begin
      if (path == 0) allowed = alive[0];
      else if ((path - 1) / 2 < step) allowed = alive[path];
      else if ((path - 1) / 2 == step) allowed = alive[0];
      else allowed = 0;
      if (allowed) begin
        place = base + 4 * (step * paths + path);
        same = 1;
        for (int word = 0; word < 4; word++)
          if (value[word] != expected[place + word][31:0]) same = 0;
        next[path] = same;
      end
    end
    if (next == 0) begin
      place = base + 4 * (step * paths);
      $display("entry %0d step %0d: x %h_%h f %h p %h, model x %h_%h f %h p %h", entry, step,
               value[1], value[0], value[2], value[3], expected[place + 1][31:0], expected[place][31:0],
               expected[place + 2][31:0], expected[place + 3][31:0]);
      fail($sformatf("estimator entry %0d differs from the model at update %0d", entry, step));
    end
    if (alive[0] && !next[0])
      $display("estimator entry %0d: elapsed count one frame off at update %0d", entry, step);
    alive = next;
  endtask

  // ------------------------------------------------------------------------
  // Resets in mid-traffic
  // ------------------------------------------------------------------------

  // Pulse timing: bits 7:0 core_clk edges held, 19:8 and 31:20 where the
  // pin falls and rises. A placement n > 0 is n ps after a core_clk rising
  // edge, n < 0 is -n ps before the next one, and 0 keeps the fall 0.3 ns
  // and the rise 0.4 ns after the point reached.
  function automatic int placement(input logic [11:0] code);
    return int'(signed'(code));
  endfunction

  // Waits for the next point at offset ps from a core_clk rising edge
  task automatic to_core_offset(input int offset);
    longint now_ps;
    longint last_rise;
    longint target;
    now_ps = longint'($realtime * 1000.0);
    last_rise = CORE_START_PS + ((now_ps - CORE_START_PS) / core_period_ps) * core_period_ps;
    target = offset > 0 ? last_rise + offset : last_rise + core_period_ps + offset;
    if (target < now_ps) target = target + core_period_ps;
    #((target - now_ps) / 1000.0);
  endtask

  task automatic pulse_reset(input int unsigned which, input logic [31:0] timing);
    int fall;
    int rise;
    fall = placement(timing[19:8]);
    rise = placement(timing[31:20]);
    if (fall == 0) #(0.3);
    else to_core_offset(fall);
    case (which)
      0: core_rst_n = 0;
      1: axi_rst_n = 0;
      2: ts_rst_n = 0;
      default: syn_rst_n = 0;
    endcase
    repeat (timing[7:0]) @(posedge core_clk);
    if (rise == 0) #(0.4);
    else to_core_offset(rise);
    // RX_COUNT restarts with the core, so the bench's count does too.
    if (which == 0) ts_taken = 0;
    case (which)
      0: core_rst_n = 1;
      1: axi_rst_n = 1;
      2: ts_rst_n = 1;
      default: syn_rst_n = 1;
    endcase
  endtask

  // A read open as the reset starts (open_read) must end as the table of
  // responses says. During core_rst_n alone the master may also offer a read
  // of ID, which waits for the slave's ready after the reset. An offered
  // access (offer 1 a write, 2 a read) is cut by axi_rst_n in the cycle in
  // which its ready is high, so it is never taken.
  task automatic reset_with_access(input int unsigned which, input logic [31:0] timing, input bit late,
                                   input bit open_read, input logic [15:0] address, input bit read_during,
                                   input int unsigned offer);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int unsigned cycles;
    real ready_seen;
    cycles = timing[7:0];
    ready_seen = timing[19:8] == 0 ? 0.05 : 0.001;
    fork
      begin
        if (open_read) axi_read(address, 0, 0, data, response, aborted);
        else if (offer == 1) axi_write(address, 32'hA5A5_A5A5, 0, 0, response, aborted);
        else if (offer == 2) axi_read(address, 0, 0, data, response, aborted);
      end
      begin
        if (open_read) begin
          do @(axi_sample); while (!(s_axi_arvalid && s_axi_arready));
          @(posedge axi_clk);
        end else if (offer != 0) begin
          do begin
            @(posedge axi_clk);
            #(ready_seen);
          end while (!(offer == 1 ? s_axi_awready : s_axi_arready));
        end else if (timing[19:8] != 0) begin
          @(posedge axi_clk);
        end
        if (late) @(posedge core_clk);
        pulse_reset(which, timing);
      end
      begin
        logic [31:0] during_data;
        logic [1:0] during_response;
        bit during_aborted;
        if (read_during && which == 0) begin
          do @(posedge core_clk); while (core_rst_n);
          repeat (cycles / 2) @(posedge core_clk);
          axi_read(16'h0000, 0, 0, during_data, during_response, during_aborted);
          if (during_aborted || during_response != 2'b00 || during_data != 32'h50544531)
            fail($sformatf("read offered during core_rst_n answered %0d data %h", during_response, during_data));
        end
      end
    join
    if (open_read && which == 0 && (aborted || response != 2'b10 || data != 0))
      fail($sformatf("read open at core_rst_n answered %0d data %h, not SLVERR and 0", response, data));
    if (open_read && which == 1 && !aborted)
      fail("read open at axi_rst_n was answered before the reset");
    if (offer != 0 && which == 1 && !aborted)
      fail("access offered at axi_rst_n was taken");
  endtask

  // core_rst_n falls so that an offered access is taken on the first or the
  // second axi_clk edge after it (edge_number 1 or 2), in the first or, with
  // late, the second core_clk cycle of an axi_clk cycle. The observer checks
  // the SLVERR answer. With edge_number 3 the valids rise one axi_clk cycle
  // after the fall, so the access waits for the release and must end OKAY,
  // a read with data value.
  task automatic reset_at_handshake(input int unsigned edge_number, input bit late, input bit write,
                                    input logic [15:0] address, input logic [31:0] value,
                                    input logic [31:0] timing);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    real ready_seen;
    ready_seen = timing[19:8] == 0 ? 0.05 : 0.001;
    last_cut_edge = 0;
    fork
      begin
        if (edge_number == 3) @(posedge axi_clk);
        if (write) axi_write(address, value, 0, 0, response, aborted);
        else axi_read(address, 0, 0, data, response, aborted);
      end
      begin
        // For the first edge the pin falls once the ready is up, for the
        // second before the slave has seen the valids.
        if (edge_number == 1) begin
          do begin
            @(posedge axi_clk);
            #(ready_seen);
          end while (!(write ? s_axi_awready : s_axi_arready));
        end else begin
          @(posedge axi_clk);
        end
        if (late) @(posedge core_clk);
        pulse_reset(0, timing);
      end
    join
    if (aborted) fail($sformatf("access to %h cut by axi_rst_n", address));
    if (edge_number == 3) begin
      if (last_cut_edge != 0)
        fail($sformatf("access to %h offered after core_rst_n fell was taken on edge %0d of the pulse",
                       address, last_cut_edge));
      if (response != 2'b00 || (!write && data != value))
        fail($sformatf("access to %h held over core_rst_n answered %0d data %h", address, response, data));
    end else if (last_cut_edge == 0) begin
      fail($sformatf("access to %h meant for axi_clk edge %0d after core_rst_n fell was taken outside the pulse",
                     address, edge_number));
    end else if (last_cut_edge != edge_number) begin
      fail($sformatf("access to %h meant for axi_clk edge %0d after core_rst_n fell was taken on edge %0d",
                     address, edge_number, last_cut_edge));
    end
  endtask

  task automatic start_watchdog(input int unsigned microseconds);
    fork
      begin
        #(real'(microseconds) * 1000.0);
        fail("watchdog: the run did not finish in time");
      end
    join_none
  endtask

  // ------------------------------------------------------------------------
  // Command interpreter
  // ------------------------------------------------------------------------

  task automatic run_commands();
    logic [127:0] command;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  data;
    logic [1:0]   response;
    bit           aborted;
    bit           found;
    longint       limit;
    real          percent;

    for (int pc = 0; pc < COMMANDS; pc++) begin
      command = commands[pc];
      {op, argument, a, b, c} = command;
      case (op)
        OP_WAIT: repeat (a) @(posedge core_clk);

        OP_WATCHDOG: start_watchdog(a);

        OP_WRITE: begin
          axi_write(a[15:0], b, argument[8], int'(argument[23:16]), response, aborted);
          if (aborted) fail($sformatf("write of %h cut by axi_rst_n", a[15:0]));
          if (response != argument[1:0])
            fail($sformatf("write of %h answered %0d, expected %0d", a[15:0], response, argument[1:0]));
        end

        OP_READ: begin
          axi_read(a[15:0], argument[8], int'(argument[23:16]), data, response, aborted);
          if (aborted) fail($sformatf("read of %h cut by axi_rst_n", a[15:0]));
          if (response != argument[1:0])
            fail($sformatf("read of %h answered %0d, expected %0d", a[15:0], response, argument[1:0]));
          if ((data & c) != (b & c))
            fail($sformatf("read of %h gave %h, expected %h under mask %h", a[15:0], data, b, c));
        end

        // Any of c choices at b in the expected words, mask in bits 63:32
        OP_READ_ANY: begin
          read_checked(a[15:0], data, response);
          found = 0;
          for (int unsigned choice = 0; choice < c && !found; choice++)
            if (response == 2'b00 && ((data ^ expected[b + choice][31:0]) & expected[b + choice][63:32]) == 0) begin
              found = 1;
              $display("read of %h gave %h, choice %0d of %0d", a[15:0], data, choice + 1, c);
            end
          if (!found) fail($sformatf("read of %h gave %h, answered %0d, none of its %0d choices", a[15:0], data, response, c));
        end

        OP_POLL: begin
          limit = longint'(argument[15:0]) * 1000;
          found = 0;
          for (longint spent = 0; !found; ) begin
            read_checked(a[15:0], data, response);
            found = (response == 2'b00) && ((data & c) == (b & c));
            if (!found) begin
              repeat (16) @(posedge core_clk);
              spent = spent + 16;
              if (spent > limit)
                fail($sformatf("poll of %h timed out, last %h, waiting for %h under mask %h", a[15:0], data, b, c));
            end
          end
        end

        OP_TS_GO: begin
          while (ts_running) @(negedge ts_clk);
          ts_index = a;
          ts_end = a + b;
          ts_gap = records[a][143:128];
          ts_running = 1;
        end

        OP_TS_WAIT: while (ts_running) @(posedge ts_clk);

        OP_TS_AT: while (ts_index < a && ts_running) @(negedge ts_clk);

        OP_SYN_GO: begin
          while (syn_running) @(negedge syn_clk);
          syn_index = a;
          syn_end = a + b;
          syn_gap = words[a][63:48];
          syn_running = 1;
        end

        OP_SYN_WAIT: while (syn_running) @(posedge syn_clk);

        OP_SYN_AT: while (syn_index < a && syn_running) @(negedge syn_clk);

        OP_CW_CHECK: check_control_words(a, b, c);

        OP_TS_MARK: ts_taken = 0;

        OP_RX_CHECK: begin
          read_checked(a[15:0], data, response);
          if (response != 2'b00 || data > b + ts_taken || data + c < b + ts_taken)
            fail($sformatf("RX_COUNT is %0d, expected %0d (less up to %0d)", data, b + ts_taken, c));
        end

        OP_RESET: reset_with_access(argument[1:0], a, argument[8], b[0], c[15:0], b[1], b[3:2]);

        OP_RESET_EDGE: reset_at_handshake(argument[1:0], argument[8], argument[12], c[15:0], b, a);

        OP_FIGURE: case (a)
          0: $display("FIGURE full_start_ns %0.1f", $realtime);
          1: $display("FIGURE full_end_ns %0.1f", $realtime);
          2: $display("FIGURE idle_start_ns %0.1f", $realtime);
          default: $display("FIGURE idle_end_ns %0.1f", $realtime);
        endcase

        OP_TS_MEASURE: begin
          ts_valid_cycles = 0;
          ts_accepted = 0;
        end

        OP_TS_FIGURE: begin
          if (ts_valid_cycles == 0) fail("no record was offered in the measured burst");
          percent = 100.0 * real'(ts_accepted) / real'(ts_valid_cycles);
          $display("FIGURE ts_accepted_pct %0.2f", percent);
          $display("records accepted %0d in %0d offered cycles", ts_accepted, ts_valid_cycles);
        end

        OP_EST_STEP: check_estimator_step(a, b, c, argument[15:0]);

        OP_IRQ: begin
          @(axi_sample);
          if (irq != a[0]) fail($sformatf("irq is %0d, expected %0d", irq, a[0]));
        end

        OP_PAIR: fork
          begin
            axi_write(a[15:0], b, 0, 0, response, aborted);
            if (aborted || response != 2'b00) fail("write of a simultaneous pair failed");
          end
          begin
            logic [31:0] pair_data;
            logic [1:0] pair_response;
            bit pair_aborted;
            axi_read(a[15:0], 0, 0, pair_data, pair_response, pair_aborted);
            if (pair_aborted || pair_response != 2'b00 || pair_data != (b & c))
              fail($sformatf("read beside a write of %h gave %h, expected the written %h", a[15:0], pair_data, b & c));
          end
        join

        OP_SPLIT: begin
          // Address first, data c cycles later: nothing may be taken before both are valid.
          after_edge(0);
          s_axi_awaddr = a[15:0];
          s_axi_awvalid = 1;
          s_axi_wdata = b;
          repeat (c) begin
            @(axi_sample);
            if (s_axi_awready) fail("write address taken before its data");
          end
          after_edge(0);
          s_axi_wvalid = 1;
          do @(axi_sample); while (!(s_axi_awvalid && s_axi_awready));
          after_edge(0);
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
          do @(axi_sample); while (!s_axi_bvalid);
          if (s_axi_bresp != argument[1:0]) fail("split write answered wrongly");
          after_edge(0);
        end

        OP_END: begin
          repeat (8) @(posedge axi_clk);
          if (port_changes == 0) fail("the change observer saw no ready or valid move");
          pass();
        end

        default: fail($sformatf("unknown command %h at %0d", op, pc));
      endcase
    end
    fail("command list ran out without an end");
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    folder = "tests/cases/";
    $readmemh({folder, test_name, "_cmd.hex"}, commands);
    $readmemh({folder, test_name, "_ts.hex"}, records);
    $readmemh({folder, test_name, "_syn.hex"}, words);
    $readmemh({folder, test_name, "_exp.hex"}, expected);

    finished = 0;
    checks_on = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    ts_rst_n = 0;
    syn_rst_n = 0;
    ts_rec_valid = 0;
    ts_rec_data = '0;
    ts_running = 0;
    ts_taken = 0;
    ts_valid_cycles = 0;
    ts_accepted = 0;
    syn_phase_valid = 0;
    syn_phase_slot = '0;
    syn_phase_data = '0;
    syn_running = 0;
    received_count = 0;
    received_mark = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = 3'b010;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_arprot = 3'b001;
    s_axi_rready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    #(30.0);
    checks_on = 1;
    ts_rst_n = 1;
    #(3.1);
    syn_rst_n = 1;
    #(4.7);
    axi_rst_n = 1;
    #(2.2);
    core_rst_n = 1;
    repeat (8) @(posedge syn_clk);
    run_commands();
  end

endmodule
