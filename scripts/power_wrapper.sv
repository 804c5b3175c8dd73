// ==========================================================================
// power_wrapper.sv  Testbench wrapper that dumps the netlist's nets
// ==========================================================================

`timescale 1ns/1ps

module power_wrapper;

  pte_tb bench ();

  // Depth 1 takes the nets of the flat netlist and none of the cell models'
  // internal wires.
  initial begin
    string dump_path;
    if (!$value$plusargs("power_dump=%s", dump_path)) dump_path = "power.vcd";
    $dumpfile(dump_path);
    $dumpvars(1, bench.dut);
  end

endmodule
