// ==========================================================================
// estimator_unit_tb.sv  Estimator loop latency and one estimate per frame
// ==========================================================================

`timescale 1ns/1ps

module estimator_unit_tb;

  localparam int UPDATES = 8;
  localparam int LOOP_LIMIT = 20;

  // Offsets of window 0 and the state the model gives after each of them,
  // one measurement a frame (n = 1), reset values of every setting.
  localparam logic [31:0] OFFSET [UPDATES] = '{100, 104, 96, 110, 90, 100, 101, 99};
  localparam logic [45:0] STATE_X [UPDATES] = '{46'h64000, 46'h66000, 46'h6402a, 46'h66804,
                                                46'h6406c, 46'h6401d, 46'h64222, 46'h63fac};
  localparam logic [29:0] STATE_F [UPDATES] = '{30'h0, 30'h10000000, 30'h37f00000, 30'h1fedc000,
                                                30'h2dcd0000, 30'h2dc44000, 30'h31cf4000, 30'h2d550000};
  localparam logic [15:0] STATE_P [UPDATES] = '{16'h3400, 16'h2c00, 16'h2555, 16'h1fff,
                                                16'h1e65, 16'h1d54, 16'h1c91, 16'h17fe};

  logic             clk = 0;
  logic             rst = 1;
  logic [15:0]      win_fresh = '0;
  logic [16*64-1:0] win_min = '0;
  logic [15:0]      win_take;
  logic [7:0]       line_take;
  logic [45:0]      est_offset;
  logic [29:0]      est_freq;
  logic             est_valid;
  logic             est_converged;
  logic [4:0]       est_emin;
  logic             ind_req = 0;
  logic             ind_ack;
  logic [91:0]      ind_data;

  pte_estimator dut (
    .clk              (clk),
    .rst              (rst),
    .flush            (1'b0),
    .win_fresh        (win_fresh),
    .win_busy         (16'h0),
    .win_min          (win_min),
    .win_take         (win_take),
    .line_fresh       (8'h0),
    .line_valid       (8'h0),
    .line_phase       ('0),
    .line_take        (line_take),
    .cfg_r_pkt        (16'h3400),
    .cfg_r_line       (16'h3400),
    .cfg_q_pkt        (16'h0001),
    .cfg_q_line       (16'h0001),
    .cfg_kf_pkt       (16'h0100),
    .cfg_kf_line      (16'h0100),
    .cfg_pkt_timeout  (24'hFFFFFF),
    .cfg_line_timeout (24'hFFFFFF),
    .cfg_conv_exp     (5'd10),
    .est_offset       (est_offset),
    .est_freq         (est_freq),
    .est_valid        (est_valid),
    .est_converged    (est_converged),
    .est_emin         (est_emin),
    .ind_req          (ind_req),
    .ind_index        (5'd0),
    .ind_ack          (ind_ack),
    .ind_data         (ind_data)
  );

  always #(0.53335) clk = ~clk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic sample();
    @(negedge clk);
    #(0.45);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #(0.1);
  endtask

  // ------------------------------------------------------------------------
  // Combined estimate changes
  // ------------------------------------------------------------------------

  logic [45:0] last_offset = '0;
  int          last_change = -1;
  int          changes = 0;
  bit          watching = 0;

  always @(negedge clk)
    if (watching && est_offset != last_offset) begin
      if (last_change >= 0 && cycle - last_change < 24) begin
        $display("combined offset changed twice in %0d cycles", cycle - last_change);
        failures++;
      end
      last_change = cycle;
      last_offset = est_offset;
      changes++;
    end

  // ------------------------------------------------------------------------
  // Measurements every frame, each read back at its write-back
  // ------------------------------------------------------------------------

  initial begin
    int taken_at;
    int latency;
    int worst = 0;
    repeat (10) after_edge();
    rst = 0;
    repeat (30) after_edge();
    watching = 1;
    last_offset = est_offset;
    for (int update = 0; update < UPDATES; update++) begin
      win_min[63:32] = OFFSET[update];
      win_min[31:0] = 32'd500;
      win_fresh[0] = 1;
      do sample(); while (!win_take[0]);
      taken_at = cycle;
      after_edge();
      win_fresh[0] = 0;
      ind_req = 1;
      do sample(); while (!ind_ack);
      latency = cycle - taken_at;
      if (latency > worst) worst = latency;
      after_edge();
      ind_req = 0;
      if (ind_data != {STATE_X[update], STATE_F[update], STATE_P[update]}) begin
        $display("update %0d: state %h, model %h", update, ind_data,
                 {STATE_X[update], STATE_F[update], STATE_P[update]});
        failures++;
      end
      if (latency > LOOP_LIMIT) begin
        $display("update %0d: %0d cycles from the take to the write-back", update, latency);
        failures++;
      end
    end
    repeat (24 * 4) after_edge();
    if (changes < UPDATES - 1) begin
      $display("combined offset changed %0d times over %0d updates", changes, UPDATES);
      failures++;
    end
    $display("estimator loop: worst %0d cycles, %0d combined offset changes", worst, changes);
    if (failures == 0) $display("UNIT PASS estimator");
    else $display("UNIT FAIL estimator");
    $finish;
  end

  initial begin
    #(20000.0);
    $display("UNIT FAIL estimator watchdog");
    $finish;
  end

endmodule
