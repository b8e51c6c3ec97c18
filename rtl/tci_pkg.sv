package tci_pkg;

  localparam int LANES = 8;
  localparam int BANKS = 16;
  localparam int BANKS_PER_PART = 4;
  localparam int CANDIDATES = 64;
  localparam int SEGMENTS = 8;
  localparam int LATENCY = 11;

  localparam int WORD_BITS = 128;
  localparam int ADDR_BITS = 8;
  localparam int COST_BITS = 24;
  localparam int CELL_BITS = 3;
  localparam int SUM_BITS = 32;

  localparam logic [31:0] LAYER_RESET = 32'hFF000101;

  // bank hash g(l)
  function automatic logic [3:0] bank_hash(input logic [2:0] layer);
    return {1'b0, layer};
  endfunction

  function automatic logic [3:0] bank_of(input logic [2:0] layer, input logic [4:0] patch_row,
                                         input logic [3:0] patch_col);
    return {patch_row[1:0], patch_col[1:0]} ^ bank_hash(layer);
  endfunction

  function automatic logic [7:0] word_of(input logic [2:0] layer, input logic [4:0] patch_row,
                                         input logic [3:0] patch_col);
    return {layer, patch_row[4:2], patch_col[3:2]};
  endfunction

endpackage
