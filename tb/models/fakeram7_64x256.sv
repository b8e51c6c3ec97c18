module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic address_known;

  // written so that a two-state simulator always takes the known branches
  assign address_known = (^addr_in === 1'b0) || (^addr_in === 1'b1);

  always_ff @(posedge clk) begin
    rd_out <= 'x;

    if (ce_in === 1'b1 && address_known && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end

    if (ce_in === 1'b1 && address_known && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end

    // possible access with an unknown address, enable or write
    if (ce_in !== 1'b0) begin
      if (!address_known) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in !== 1'b0 && (ce_in !== 1'b1 || we_in !== 1'b1)) begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
