`timescale 1ns / 1ps

module reset_x_tb;

  localparam int LEAF_STAGES = 3;
  localparam int RUN_CYCLES = 48;
  localparam int OUTPUTS = 11;

  // ports
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         grid_valid = 1'b0;
  logic         grid_ready;
  logic         grid_last = 1'b0;
  logic [127:0] grid_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic         cand_last = 1'b0;
  logic [127:0] cand_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tci_top u_top (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .grid_valid(grid_valid),
    .grid_ready(grid_ready),
    .grid_last(grid_last),
    .grid_data(grid_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_last(cand_last),
    .cand_data(cand_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks with aligned rising edges
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  int clk_edges = 0;
  int axi_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge axi_clk) axi_edges++;

  // results per output
  string names [OUTPUTS];
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];

  function automatic void sample(int index, bit is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) first_unknown[index] = clk_edges;
      unknown[index]++;
    end
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    names[0] = "grid_ready";
    names[1] = "cand_ready";
    names[2] = "res_valid";
    names[3] = "scan_out";
    names[4] = "s_axi_awready";
    names[5] = "s_axi_wready";
    names[6] = "s_axi_bvalid";
    names[7] = "s_axi_bresp";
    names[8] = "s_axi_arready";
    names[9] = "s_axi_rvalid";
    names[10] = "s_axi_rresp";

    // both resets low at exactly one rising edge of their own clock
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // the leaves are low after the third edge and clear the port registers at the fourth
    while (clk_edges < RUN_CYCLES) begin
      @(negedge clk);

      if (clk_edges > LEAF_STAGES) begin
        sample(0, $isunknown(grid_ready));
        sample(1, $isunknown(cand_ready));
        sample(2, $isunknown(res_valid));
        sample(3, $isunknown(scan_out));
      end

      if (axi_edges > LEAF_STAGES) begin
        sample(4, $isunknown(s_axi_awready));
        sample(5, $isunknown(s_axi_wready));
        sample(6, $isunknown(s_axi_bvalid));
        sample(7, $isunknown(s_axi_bresp));
        sample(8, $isunknown(s_axi_arready));
        sample(9, $isunknown(s_axi_rvalid));
        sample(10, $isunknown(s_axi_rresp));
      end
    end

    // an output that was never sampled counts as failed
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] > 0 && unknown[index] == 0) begin
        passed++;
        $display("%-14s pass, known in %0d of %0d cycles", names[index], checked[index], checked[index]);
      end else begin
        failed++;
        $display("%-14s FAIL, unknown in %0d of %0d cycles, first after clk edge %0d", names[index], unknown[index],
                 checked[index], first_unknown[index]);
      end
    end

    $display("reset_x: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
