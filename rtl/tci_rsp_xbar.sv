module tci_rsp_xbar
  import tci_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [BANKS-1:0]                    rsp_valid,
  input  logic [BANKS*COST_BITS-1:0]          rsp_cost,
  input  logic [BANKS-1:0]                    rsp_block,
  input  logic [LANES-1:0][3:0]               head_bank,
  input  logic [LANES-1:0]                    lane_fill,
  output logic [BANKS-1:0]                    spine_valid,
  output logic [LANES-1:0][COST_BITS-1:0]     lane_cost,
  output logic [LANES-1:0]                    lane_block
);

  localparam int DEPTH = LATENCY - 1;

  // spine registers, cycle 10
  logic [BANKS-1:0][COST_BITS-1:0] spine_cost;
  logic [BANKS-1:0]                spine_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= rsp_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_spine
    logic spine_clk;

    tci_clock_gate u_gate (
      .clk      (clk),
      .enable   (rsp_valid[b]),
      .scan_en  (scan_en),
      .gated_clk(spine_clk)
    );

    logic [COST_BITS-1:0] cost;
    logic                 block;

    always_ff @(posedge spine_clk) begin
      cost <= rsp_cost[b*COST_BITS +: COST_BITS];
      block <= rsp_block[b];
    end

    assign spine_cost[b] = cost;
    assign spine_block[b] = block;
  end

  // granted bank of each lane, cycles 1 to 10
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [DEPTH:1][3:0] bank_line;
    logic                input_clk;

    always_ff @(posedge clk) begin
      bank_line <= {bank_line[DEPTH-1:1], head_bank[l]};
    end

    tci_clock_gate u_gate (
      .clk      (clk),
      .enable   (lane_fill[l]),
      .scan_en  (scan_en),
      .gated_clk(input_clk)
    );

    // lane input register, cycle 11
    logic [COST_BITS-1:0] cost;
    logic                 block;

    always_ff @(posedge input_clk) begin
      cost <= spine_cost[bank_line[DEPTH]];
      block <= spine_block[bank_line[DEPTH]];
    end

    assign lane_cost[l] = cost;
    assign lane_block[l] = block;
  end

endmodule
