module tci_cost (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  layer_word,
  input  logic [7:0]   occ,
  input  logic [7:0]   clr,
  output logic         out_valid,
  output logic [23:0]  cost,
  output logic         blocking
);

  // weights and shortfall
  logic [7:0]  w_occ;
  logic [7:0]  w_clr;
  logic [7:0]  d_safe;
  logic [7:0]  occ_max;
  logic [7:0]  shortfall;

  assign w_occ = layer_word[7:0];
  assign w_clr = layer_word[15:8];
  assign d_safe = layer_word[23:16];
  assign occ_max = layer_word[31:24];
  assign shortfall = (d_safe > clr) ? d_safe - clr : 8'd0;

  logic       lookup_clk;
  logic       lookup_valid;
  logic [7:0] lookup_occ;
  logic [7:0] lookup_w_occ;
  logic [7:0] lookup_w_clr;
  logic [7:0] lookup_shortfall;
  logic       lookup_block;

  tci_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_occ <= occ;
    lookup_w_occ <= w_occ;
    lookup_w_clr <= w_clr;
    lookup_shortfall <= shortfall;
    lookup_block <= occ > occ_max;
  end

  // square and occupancy product
  logic        square_clk;
  logic        square_valid;
  logic [15:0] square_value;
  logic [15:0] square_occ_product;
  logic [7:0]  square_w_clr;
  logic        square_block;

  tci_clock_gate u_square_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= lookup_valid;
    end
  end

  always_ff @(posedge square_clk) begin
    square_value <= 16'(lookup_shortfall) * 16'(lookup_shortfall);
    square_occ_product <= 16'(lookup_w_occ) * 16'(lookup_occ);
    square_w_clr <= lookup_w_clr;
    square_block <= lookup_block;
  end

  // clearance product, split into two 8 x 8 halves to keep the stage as short as the square
  logic        scale_clk;
  logic        scale_valid;
  logic [15:0] scale_high_product;
  logic [15:0] scale_low_product;
  logic [15:0] scale_occ_product;
  logic        scale_block;

  tci_clock_gate u_scale_gate (
    .clk(clk),
    .enable(square_valid),
    .scan_en(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= square_valid;
    end
  end

  always_ff @(posedge scale_clk) begin
    scale_high_product <= 16'(square_w_clr) * 16'(square_value[15:8]);
    scale_low_product <= 16'(square_w_clr) * 16'(square_value[7:0]);
    scale_occ_product <= square_occ_product;
    scale_block <= square_block;
  end

  // sum
  logic sum_clk;

  tci_clock_gate u_sum_gate (
    .clk(clk),
    .enable(scale_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scale_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    cost <= {scale_high_product, 8'd0} + 24'(scale_low_product) + 24'(scale_occ_product);
    blocking <= scale_block;
  end

endmodule
