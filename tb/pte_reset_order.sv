// ==========================================================================
// pte_reset_order.sv  Core reset held behind the AXI readies
// ==========================================================================

`timescale 1ns/1ps

module pte_reset_order_check (
    input logic core_clk,
    input logic axi_clk,
    input logic core_rst_n,
    input logic core_rst,
    input logic s_axi_awvalid,
    input logic s_axi_awready,
    input logic s_axi_arvalid,
    input logic s_axi_arready
);

  // axi_clk rising edges since core_rst_n last fell
  int unsigned axi_edges = 1000;
  bit          armed;
  logic        core_rst_before;
  int unsigned entries;

  // The power-up reset is left out, because its pin starts low
  always @(posedge core_rst_n) armed = 1;

  always @(negedge core_rst_n) axi_edges = 0;

  always @(posedge axi_clk)
    if (axi_edges < 1000) axi_edges = axi_edges + 1;

  // core_rst changes on rising core_clk edges only, so its value at a
  // falling edge is what the core registers take on the next rising edge.
  // That edge must come after the second axi_clk edge, which is never one
  // of the edges already counted here.
  always @(negedge core_clk) begin
    if (armed && core_rst === 1'b1 && core_rst_before !== 1'b1) begin
      entries++;
      core_registers_wait : assert (axi_edges >= 2)
        else $error("reset order: core_rst high at %0.3f ns, so the core registers enter reset on the next core_clk edge, %0d axi_clk edge(s) after core_rst_n fell",
                    $realtime, axi_edges);
    end
    core_rst_before = core_rst;
  end

  // A handshake on an axi_clk edge uses the values just before it
  always @(posedge axi_clk)
    if (armed) begin
      no_access_in_reset : assert (!(core_rst === 1'b1
                                     && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))))
        else $error("reset order: AXI access taken at %0.3f ns while the core registers are in reset", $realtime);
    end

  final $display("reset order: %0d entries of the core registers into reset checked", entries);

endmodule

bind pte pte_reset_order_check u_reset_order_check (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .core_rst      (core_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready)
);
