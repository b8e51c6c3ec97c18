module tci_latency_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       arrival,
  output logic [4:0] latency,
  output logic       measured
);

  logic [3:0] outstanding;
  logic       counting;
  logic [4:0] count;
  logic [4:0] count_next;

  assign count_next = (count == 5'd31) ? count : count + 5'd1;

  // request is the grant one cycle late, so a sample starts at 2. The first arrival after a request to an
  // empty bank is that request's cost, because costs return in order. Arrival is the spine register, which
  // the lane input register takes at the next edge, so that edge is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      counting <= 1'b0;
      count <= '0;
      latency <= '0;
      measured <= 1'b0;
    end else begin
      outstanding <= outstanding + {3'd0, request} - {3'd0, arrival};
      if (counting) begin
        count <= count_next;
        if (arrival) begin
          counting <= 1'b0;
          latency <= count_next;
          measured <= 1'b1;
        end
      end else if (request && outstanding == '0) begin
        counting <= 1'b1;
        count <= 5'd2;
      end
    end
  end

endmodule
