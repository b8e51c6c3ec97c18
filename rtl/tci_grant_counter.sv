module tci_grant_counter
  import tci_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              batch_start,
  input  logic [BANKS-1:0]  req_valid,
  output logic [15:0]       grants
);

  // req_valid carries one bit per grant, a cycle after the grant
  logic [4:0] issued;
  logic [4:0] issued_q;

  always_comb begin
    issued = '0;
    for (int b = 0; b < BANKS; b++) begin
      issued = issued + {4'd0, req_valid[b]};
    end
  end

  // the count is registered before the add, because the request registers lie along the whole spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
    end else begin
      issued_q <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants <= '0;
    end else if (batch_start) begin
      grants <= '0;
    end else begin
      grants <= grants + {11'd0, issued_q};
    end
  end

endmodule
