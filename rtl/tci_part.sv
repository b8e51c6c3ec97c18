module tci_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   req_valid,
  input  logic [31:0]  req_addr,
  input  logic [11:0]  req_cell,
  output logic [3:0]   rsp_valid,
  output logic [95:0]  rsp_cost,
  output logic [3:0]   rsp_block,
  input  logic         gw_valid,
  input  logic [1:0]   gw_bank,
  input  logic [7:0]   gw_addr,
  input  logic [127:0] gw_data,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         scan_en,
  // the flow stitches the chains, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'b0;

  // reset leaf
  logic leaf_rst_n;

  always_ff @(posedge clk) begin
    leaf_rst_n <= rst_n;
  end

  // grid write register
  logic         write_clk;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [3:0]   bank_write;

  tci_clock_gate u_write_gate (
    .clk(clk),
    .enable(gw_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= gw_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_bank <= gw_bank;
    write_addr <= gw_addr;
    write_data <= gw_data;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = write_valid && write_bank == 2'(bank);
    end
  end

  // weight table write register
  logic        config_clk;
  logic        config_valid;
  logic [2:0]  config_addr;
  logic [31:0] config_data;

  tci_clock_gate u_config_gate (
    .clk(clk),
    .enable(cfg_valid),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge config_clk) begin
    config_addr <= cfg_addr;
    config_data <= cfg_data;
  end

  // weight table, one gated word per layer
  logic [255:0] weights;

  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    logic        word_clk;
    logic [31:0] word;

    tci_clock_gate u_word_gate (
      .clk(clk),
      .enable(config_valid && config_addr == 3'(layer)),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= config_data;
    end

    assign weights[32 * layer +: 32] = word;
  end

  // banks
  tci_bank u_bank0 (
    .clk(clk),
    .rst_n(leaf_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid[0]),
    .req_addr(req_addr[7:0]),
    .req_cell(req_cell[2:0]),
    .write_valid(bank_write[0]),
    .write_addr(write_addr),
    .write_data(write_data),
    .weights(weights),
    .rsp_valid(rsp_valid[0]),
    .rsp_cost(rsp_cost[23:0]),
    .rsp_block(rsp_block[0])
  );

  tci_bank u_bank1 (
    .clk(clk),
    .rst_n(leaf_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid[1]),
    .req_addr(req_addr[15:8]),
    .req_cell(req_cell[5:3]),
    .write_valid(bank_write[1]),
    .write_addr(write_addr),
    .write_data(write_data),
    .weights(weights),
    .rsp_valid(rsp_valid[1]),
    .rsp_cost(rsp_cost[47:24]),
    .rsp_block(rsp_block[1])
  );

  tci_bank u_bank2 (
    .clk(clk),
    .rst_n(leaf_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid[2]),
    .req_addr(req_addr[23:16]),
    .req_cell(req_cell[8:6]),
    .write_valid(bank_write[2]),
    .write_addr(write_addr),
    .write_data(write_data),
    .weights(weights),
    .rsp_valid(rsp_valid[2]),
    .rsp_cost(rsp_cost[71:48]),
    .rsp_block(rsp_block[2])
  );

  tci_bank u_bank3 (
    .clk(clk),
    .rst_n(leaf_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid[3]),
    .req_addr(req_addr[31:24]),
    .req_cell(req_cell[11:9]),
    .write_valid(bank_write[3]),
    .write_addr(write_addr),
    .write_data(write_data),
    .weights(weights),
    .rsp_valid(rsp_valid[3]),
    .rsp_cost(rsp_cost[95:72]),
    .rsp_block(rsp_block[3])
  );

endmodule
