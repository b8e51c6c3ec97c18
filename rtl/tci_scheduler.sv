module tci_scheduler
  import tci_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0]              head_valid,
  input  logic [LANES-1:0][BANKS-1:0]   head_select,
  output logic [LANES-1:0]              lane_grant,
  output logic [BANKS-1:0][LANES-1:0]   bank_grant
);

  // lanes at or after the round-robin pointer, one mask per bank
  logic [BANKS-1:0][LANES-1:0] upper;

  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] masked;
  logic [BANKS-1:0][LANES-1:0] taken;

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign request[b][l] = head_valid[l] & head_select[l][b];
    end

    assign masked[b] = request[b] & upper[b];
    assign taken[b] = (masked[b] != '0) ? lowest(masked[b]) : lowest(request[b]);
  end

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_grant = lane_grant | taken[b];
    end
  end

  assign bank_grant = taken;

  // pointer moves just past the granted lane
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        upper[b] <= '1;
      end else if (request[b] != '0) begin
        upper[b] <= ~(taken[b] | (taken[b] - 1'b1));
      end
    end
  end

endmodule
