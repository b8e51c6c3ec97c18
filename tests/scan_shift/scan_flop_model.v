`timescale 1ns/1ps

// Stands in for the kit's SDFH models, whose timing-check gates make a shift of the top level run for minutes in
// Icarus. QN follows the kit's function. A clock edge from or to X, or a select at X over differing inputs, gives X.
primitive scan_flop_state (qn, clk, se, si, d);
  output qn;
  reg qn;
  input clk, se, si, d;

  table
  // clk   se si d  : qn : qn+
     (01)  1  0  ?  : ?  : 1;
     (01)  1  1  ?  : ?  : 0;
     (01)  0  ?  0  : ?  : 1;
     (01)  0  ?  1  : ?  : 0;
     (01)  x  0  0  : ?  : 1;
     (01)  x  1  1  : ?  : 0;
     n     ?  ?  ?  : ?  : -;
     ?     *  ?  ?  : ?  : -;
     ?     ?  *  ?  : ?  : -;
     ?     ?  ?  *  : ?  : -;
  endtable
endprimitive

// The 10 ps clock-to-output delay keeps a flop behind a deeper clock path, such as a clock gate, from taking the
// value that its neighbour on the chain launched at the same edge.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_state #0.01 state (QN, CLK, SE, SI, D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_state #0.01 state (QN, CLK, SE, SI, D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_state #0.01 state (QN, CLK, SE, SI, D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_state #0.01 state (QN, CLK, SE, SI, D);
endmodule
