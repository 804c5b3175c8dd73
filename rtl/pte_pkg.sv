// ==========================================================================
// pte_pkg.sv  Package of timing engine constants
// ==========================================================================

package pte_pkg;

  localparam logic [31:0] BLOCK_ID = 32'h5054_4531;

  localparam int HOLDOVER_STORE_DEPTH = 256;

  // Holdover store split
  function automatic int holdover_group(input int channels);
    return (channels + 1) / 2;
  endfunction

  function automatic int holdover_depth(input int channels);
    return HOLDOVER_STORE_DEPTH / holdover_group(channels);
  endfunction

endpackage
