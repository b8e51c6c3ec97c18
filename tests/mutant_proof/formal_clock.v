module formal_clock (
  output reg clk,
  output reg first_step
);

  (* gclk *) reg global_clock;

  initial begin
    clk = 1'b0;
    first_step = 1'b1;
  end

  always @(posedge global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

endmodule
