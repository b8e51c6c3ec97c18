module tci_req_xbar
  import tci_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [BANKS-1:0][LANES-1:0]         bank_grant,
  input  logic [LANES-1:0][ADDR_BITS-1:0]     head_addr,
  input  logic [LANES-1:0][CELL_BITS-1:0]     head_cell,
  output logic [BANKS-1:0]                    req_valid,
  output logic [BANKS*ADDR_BITS-1:0]          req_addr,
  output logic [BANKS*CELL_BITS-1:0]          req_cell
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ADDR_BITS-1:0] select_addr;
    logic [CELL_BITS-1:0] select_cell;

    // 8:1 and-or select
    always_comb begin
      select_addr = '0;
      select_cell = '0;
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[b][l]) begin
          select_addr = select_addr | head_addr[l];
          select_cell = select_cell | head_cell[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[b] <= 1'b0;
      end else begin
        req_valid[b] <= |bank_grant[b];
      end
    end

    // the partition samples address and cell only with req_valid, so they load every cycle
    always_ff @(posedge clk) begin
      req_addr[b*ADDR_BITS +: ADDR_BITS] <= select_addr;
      req_cell[b*CELL_BITS +: CELL_BITS] <= select_cell;
    end
  end

endmodule
