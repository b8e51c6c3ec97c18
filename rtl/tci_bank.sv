module tci_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [7:0]   req_addr,
  input  logic [2:0]   req_cell,
  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic [255:0] weights,
  output logic         rsp_valid,
  output logic [23:0]  rsp_cost,
  output logic         rsp_block
);

  // input register
  logic       request_valid;
  logic [7:0] request_addr;
  logic [2:0] request_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= req_addr;
    request_cell <= req_cell;
  end

  // sram port, write has priority
  logic [7:0]   sram_addr;
  logic [127:0] read_data;

  assign sram_addr = write_valid ? write_addr : request_addr;

  tci_grid_sram u_sram (
    .clk(clk),
    .ce_in(write_valid | request_valid),
    .we_in(write_valid),
    .addr_in(sram_addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // read stage
  logic       read_valid;
  logic [2:0] read_layer;
  logic [2:0] read_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_layer <= request_addr[7:5];
    read_cell <= request_cell;
  end

  // cell select
  logic [15:0] patch_cell;
  logic        select_clk;
  logic        select_valid;
  logic [31:0] select_word;
  logic [7:0]  select_occ;
  logic [7:0]  select_clr;

  assign patch_cell = read_data[16 * read_cell +: 16];

  tci_clock_gate u_select_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    select_word <= weights[32 * read_layer +: 32];
    select_occ <= patch_cell[15:8];
    select_clr <= patch_cell[7:0];
  end

  // cost stage
  logic        cost_valid;
  logic [23:0] cost;
  logic        cost_block;

  tci_cost u_cost (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(select_valid),
    .layer_word(select_word),
    .occ(select_occ),
    .clr(select_clr),
    .out_valid(cost_valid),
    .cost(cost),
    .blocking(cost_block)
  );

  // output register
  logic output_clk;

  tci_clock_gate u_output_gate (
    .clk(clk),
    .enable(cost_valid),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= cost_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    rsp_cost <= cost;
    rsp_block <= cost_block;
  end

endmodule
