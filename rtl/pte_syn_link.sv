// ==========================================================================
// pte_syn_link.sv  Synthesizer phase and control word FIFOs
// ==========================================================================

module pte_syn_link (
    input  logic        syn_clk,
    input  logic        syn_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_mode,

    input  logic        syn_phase_valid,
    input  logic [3:0]  syn_phase_slot,
    input  logic [34:0] syn_phase_data,
    output logic        syn_ctrl_valid,
    output logic [2:0]  syn_ctrl_slot,
    output logic [42:0] syn_ctrl_data,

    output logic        phase_valid,
    output logic        phase_pending,
    input  logic        phase_ready,
    output logic [3:0]  phase_slot,
    output logic [34:0] phase_data,
    input  logic        ctrl_valid,
    input  logic [2:0]  ctrl_slot,
    input  logic [42:0] ctrl_data
);

  // The synthesizer has no back-pressure. The phase FIFO drains at up to
  // six words per syn_clk cycle, and the control FIFO holds every word in
  // flight between the two FIFOs with margin.
  localparam int PHASE_DEPTH = 8;
  localparam int CONTROL_DEPTH = 16;

  logic syn_active;
  logic core_active;
  logic syn_reset_unused;
  logic syn_settled_unused;
  logic core_reset_unused;
  logic core_settled_unused;
  logic phase_room_unused;
  logic control_room_unused;
  logic phase_fifo_valid;
  logic control_fifo_valid;
  logic [2:0] control_fifo_slot;
  logic [42:0] control_fifo_data;

  // Resets of both sides
  pte_reset_sync u_reset_syn_side (
      .clk       (syn_clk),
      .rst_n     (syn_rst_n),
      .clear_n   (core_rst_n),
      .test_mode (test_mode),
      .active    (syn_active),
      .settled   (syn_settled_unused),
      .rst       (syn_reset_unused)
  );

  pte_reset_sync u_reset_core_side (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .clear_n   (syn_rst_n),
      .test_mode (test_mode),
      .active    (core_active),
      .settled   (core_settled_unused),
      .rst       (core_reset_unused)
  );

  // Phase words
  pte_async_fifo #(
      .WIDTH (39),
      .DEPTH (PHASE_DEPTH)
  ) u_phase_fifo (
      .write_clk    (syn_clk),
      .write_active (syn_active),
      .write_enable (syn_phase_valid),
      .write_data   ({syn_phase_slot, syn_phase_data}),
      .write_ready  (phase_room_unused),
      .read_clk     (core_clk),
      .read_active  (core_active),
      .read_flush   (1'b0),
      .read_ready   (phase_ready),
      .read_valid   (phase_fifo_valid),
      .read_data    ({phase_slot, phase_data})
  );

  // phase_pending is the FIFO's own valid flop without the reset pin term,
  // for load enables that synthesis can gate.
  assign phase_valid = phase_fifo_valid & core_active;
  assign phase_pending = phase_fifo_valid;

  // Control words
  pte_async_fifo #(
      .WIDTH (46),
      .DEPTH (CONTROL_DEPTH)
  ) u_control_fifo (
      .write_clk    (core_clk),
      .write_active (core_active),
      .write_enable (ctrl_valid),
      .write_data   ({ctrl_slot, ctrl_data}),
      .write_ready  (control_room_unused),
      .read_clk     (syn_clk),
      .read_active  (syn_active),
      .read_flush   (1'b0),
      .read_ready   (1'b1),
      .read_valid   (control_fifo_valid),
      .read_data    ({control_fifo_slot, control_fifo_data})
  );

  // The outputs read 0 between words, so the FIFO's unreset storage never
  // shows at the port.
  assign syn_ctrl_valid = control_fifo_valid & syn_active;
  assign syn_ctrl_slot = syn_ctrl_valid ? control_fifo_slot : '0;
  assign syn_ctrl_data = syn_ctrl_valid ? control_fifo_data : '0;

endmodule
