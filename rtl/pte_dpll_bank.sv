// ==========================================================================
// pte_dpll_bank.sv  DPLL channels and their feedback dispatch
// ==========================================================================

module pte_dpll_bank #(
    parameter int CHANNELS = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   phase_valid,
    // Left open, phase_pending counts every word as pending, which only
    // widens the capture enables.
    input  logic                   phase_pending = 1'b1,
    output logic                   phase_ready,
    input  logic [3:0]             phase_slot,
    input  logic [34:0]            phase_data,
    input  logic [35:0]            est_phase,
    input  logic                   est_valid,
    input  logic [8*48-1:0]        line_phase,
    input  logic [7:0]             line_valid,
    input  logic [CHANNELS*2-1:0]  source,
    input  logic [CHANNELS*3-1:0]  line_select,
    input  logic [CHANNELS-1:0]    select_write,
    input  logic [CHANNELS*32-1:0] phase_offset,
    input  logic [CHANNELS*16-1:0] kp_ref,
    input  logic [CHANNELS*16-1:0] ki_ref,
    input  logic [CHANNELS*16-1:0] kp_out,
    input  logic [CHANNELS*16-1:0] ki_out,
    input  logic [CHANNELS*32-1:0] hold_freq,
    output logic                   ctrl_valid,
    output logic [2:0]             ctrl_slot,
    output logic [42:0]            ctrl_data,
    output logic [CHANNELS-1:0]    track_valid,
    output logic [CHANNELS*32-1:0] track_freq,
    output logic [CHANNELS-1:0]    in_holdover,
    output logic [CHANNELS-1:0]    holdover_entry
);

  localparam logic [3:0] FIRST_SLOT = 4'd8;

  logic feedback_word;
  logic [3:0] channel_index;
  logic [CHANNELS-1:0] take;
  logic [CHANNELS-1:0] load;
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] control_valid;
  logic [CHANNELS*43-1:0] control_word;

  // Dispatch
  // Slots 0 to 7 belong to the line phase front end, which takes its words
  // in the same cycle, so only a busy target channel holds the FIFO.
  assign feedback_word = phase_slot[3];
  assign channel_index = phase_slot - FIRST_SLOT;

  always_comb begin
    phase_ready = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (feedback_word & (channel_index == 4'(c)) & busy[c]) begin
        phase_ready = 1'b0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      take[c] = phase_valid & feedback_word & (channel_index == 4'(c)) & ~busy[c];
      load[c] = phase_pending & feedback_word & (channel_index == 4'(c)) & ~busy[c];
    end
  end

  // Channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    pte_dpll_channel u_channel (
        .clk            (clk),
        .rst            (rst),
        .take           (take[c]),
        .load           (load[c]),
        .feedback       (phase_data),
        .busy           (busy[c]),
        .est_phase      (est_phase),
        .est_valid      (est_valid),
        .line_phase     (line_phase),
        .line_valid     (line_valid),
        .source         (source[2*c +: 2]),
        .line_select    (line_select[3*c +: 3]),
        .select_write   (select_write[c]),
        .phase_offset   (phase_offset[32*c +: 32]),
        .kp_ref         (kp_ref[16*c +: 16]),
        .ki_ref         (ki_ref[16*c +: 16]),
        .kp_out         (kp_out[16*c +: 16]),
        .ki_out         (ki_out[16*c +: 16]),
        .hold_freq      (hold_freq[32*c +: 32]),
        .control_valid  (control_valid[c]),
        .control_word   (control_word[43*c +: 43]),
        .track_valid    (track_valid[c]),
        .track_freq     (track_freq[32*c +: 32]),
        .in_holdover    (in_holdover[c]),
        .holdover_entry (holdover_entry[c])
    );
  end

  // Control words
  // Every channel has the same latency and takes at most one word a cycle,
  // so control words never meet and leave in feedback order.
  always_comb begin
    ctrl_valid = 1'b0;
    ctrl_slot = '0;
    ctrl_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (control_valid[c]) begin
        ctrl_valid = 1'b1;
        ctrl_slot = 3'(c);
        ctrl_data = control_word[43*c +: 43];
      end
    end
  end

  one_control_word : assert property (@(posedge clk) disable iff (rst) $onehot0(control_valid));

endmodule
