module tci_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         grid_valid,
  output logic         grid_ready,
  input  logic         grid_last,
  input  logic [127:0] grid_data,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic         cand_last,
  input  logic [127:0] cand_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset trees
  logic [3:0]   part_rst_n;
  logic [3:0]   core_rst_n;
  logic         axi_leaf_rst_n;

  // grid path
  logic         grid_open;
  logic         grid_held_valid;
  logic         grid_held_last;
  logic         grid_loaded;
  logic         grid_seq;
  logic         grid_error;
  logic [3:0]   gw_valid;
  logic [1:0]   gw_bank;
  logic [7:0]   gw_addr;
  logic [127:0] gw_data;

  // candidate path
  logic         cand_error;
  logic         batch_waiting;
  logic [1:0]   full_count;
  logic         cand_rd_en;
  logic [5:0]   cand_rd_index;
  logic [255:0] cand_rd_data;

  // batch control and weights
  logic         batch_start;
  logic         batch_active;
  logic         grid_frame;
  logic [255:0] committed_layers;
  logic [5:0]   committed_ego_x;
  logic [5:0]   committed_ego_y;
  logic         committed_seq;
  logic [5:0]   ego_x;
  logic [5:0]   ego_y;
  logic         weight_seq;
  logic         cfg_valid;
  logic [2:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         run_start;
  logic         batch_done;
  logic [15:0]  batch_count;
  logic [15:0]  batch_cycles;
  logic [1:0]   error_clear;

  // engine
  logic [15:0]  req_valid;
  logic [127:0] req_addr;
  logic [47:0]  req_cell;
  logic [15:0]  rsp_valid;
  logic [383:0] rsp_cost;
  logic [15:0]  rsp_block;
  logic [15:0]  batch_grants;
  logic [79:0]  latency;
  logic [15:0]  latency_measured;

  // Chain k runs through the partitions' chains k in the order nw, sw, se, ne. The flow stitches the top's own
  // flops after u_part_ne and ends each chain at scan_out.
  logic [7:0]   nw_scan_out;
  logic [7:0]   sw_scan_out;
  logic [7:0]   se_scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   ne_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // partition resets leave two registers from the port, and each partition adds the third
  tci_reset_stage #(
    .BRANCHES(4),
    .LEAVES(4)
  ) u_reset_core (
    .clk(clk),
    .port_rst_n(rst_n),
    .branch_rst_n(part_rst_n),
    .leaf_rst_n(core_rst_n)
  );

  tci_reset_stage #(
    .BRANCHES(1),
    .LEAVES(1)
  ) u_reset_axi (
    .clk(axi_clk),
    .port_rst_n(axi_rst_n),
    .branch_rst_n(),
    .leaf_rst_n(axi_leaf_rst_n)
  );

  tci_grid_loader u_grid_loader (
    .clk(clk),
    .rst_n(core_rst_n[0]),
    .scan_en(scan_en),
    .grid_valid(grid_valid),
    .grid_ready(grid_ready),
    .grid_last(grid_last),
    .grid_data(grid_data),
    .grid_open(grid_open),
    .held_valid(grid_held_valid),
    .held_last(grid_held_last),
    .error_clear(error_clear[0]),
    .grid_loaded(grid_loaded),
    .grid_seq(grid_seq),
    .framing_error(grid_error),
    .gw_valid(gw_valid),
    .gw_bank(gw_bank),
    .gw_addr(gw_addr),
    .gw_data(gw_data)
  );

  tci_cand_buffer u_cand_buffer (
    .clk(clk),
    .rst_n(core_rst_n[1]),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_last(cand_last),
    .cand_data(cand_data),
    .error_clear(error_clear[1]),
    .framing_error(cand_error),
    .batch_waiting(batch_waiting),
    .full_count(full_count),
    .batch_start(batch_start),
    .batch_done(batch_done),
    .cand_rd_en(cand_rd_en),
    .cand_rd_index(cand_rd_index),
    .cand_rd_data(cand_rd_data)
  );

  tci_batch_ctrl u_batch_ctrl (
    .clk(clk),
    .rst_n(core_rst_n[2]),
    .scan_en(scan_en),
    .grid_ready(grid_ready),
    .held_valid(grid_held_valid),
    .held_last(grid_held_last),
    .grid_open(grid_open),
    .grid_loaded(grid_loaded),
    .batch_waiting(batch_waiting),
    .batch_start(batch_start),
    .batch_active(batch_active),
    .grid_frame(grid_frame),
    .committed_layers(committed_layers),
    .committed_ego_x(committed_ego_x),
    .committed_ego_y(committed_ego_y),
    .committed_seq(committed_seq),
    .ego_x(ego_x),
    .ego_y(ego_y),
    .weight_seq(weight_seq),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .run_start(run_start),
    .batch_done(batch_done),
    .batch_count(batch_count),
    .batch_cycles(batch_cycles)
  );

  tci_axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .rst_n(axi_leaf_rst_n),
    .port_rst_n(axi_rst_n),
    .scan_en(scan_en),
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
    .grid_loaded(grid_loaded),
    .grid_seq(grid_seq),
    .batch_active(batch_active),
    .grid_frame(grid_frame),
    .full_count(full_count),
    .framing_error({cand_error, grid_error}),
    .batch_count(batch_count),
    .batch_cycles(batch_cycles),
    .batch_grants(batch_grants),
    .latency(latency),
    .latency_measured(latency_measured),
    .committed_layers(committed_layers),
    .committed_ego_x(committed_ego_x),
    .committed_ego_y(committed_ego_y),
    .committed_seq(committed_seq),
    .error_clear(error_clear)
  );

  tci_engine u_engine (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .scan_en(scan_en),
    .batch_start(batch_start),
    .run_start(run_start),
    .run_done(batch_done),
    .running(),
    .ego_x(ego_x),
    .ego_y(ego_y),
    .grid_seq(grid_seq),
    .weight_seq(weight_seq),
    .batch_count(batch_count[10:0]),
    .cand_rd_en(cand_rd_en),
    .cand_rd_index(cand_rd_index),
    .cand_rd_data(cand_rd_data),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_cell(req_cell),
    .rsp_valid(rsp_valid),
    .rsp_cost(rsp_cost),
    .rsp_block(rsp_block),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .batch_grants(batch_grants),
    .latency(latency),
    .latency_measured(latency_measured)
  );

  // banks 0-3, 4-7, 8-11 and 12-15
  tci_part u_part_nw (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .req_valid(req_valid[3:0]),
    .req_addr(req_addr[31:0]),
    .req_cell(req_cell[11:0]),
    .rsp_valid(rsp_valid[3:0]),
    .rsp_cost(rsp_cost[95:0]),
    .rsp_block(rsp_block[3:0]),
    .gw_valid(gw_valid[0]),
    .gw_bank(gw_bank),
    .gw_addr(gw_addr),
    .gw_data(gw_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(nw_scan_out)
  );

  tci_part u_part_sw (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .req_valid(req_valid[7:4]),
    .req_addr(req_addr[63:32]),
    .req_cell(req_cell[23:12]),
    .rsp_valid(rsp_valid[7:4]),
    .rsp_cost(rsp_cost[191:96]),
    .rsp_block(rsp_block[7:4]),
    .gw_valid(gw_valid[1]),
    .gw_bank(gw_bank),
    .gw_addr(gw_addr),
    .gw_data(gw_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(nw_scan_out),
    .scan_out(sw_scan_out)
  );

  tci_part u_part_ne (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .req_valid(req_valid[11:8]),
    .req_addr(req_addr[95:64]),
    .req_cell(req_cell[35:24]),
    .rsp_valid(rsp_valid[11:8]),
    .rsp_cost(rsp_cost[287:192]),
    .rsp_block(rsp_block[11:8]),
    .gw_valid(gw_valid[2]),
    .gw_bank(gw_bank),
    .gw_addr(gw_addr),
    .gw_data(gw_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(se_scan_out),
    .scan_out(ne_scan_out)
  );

  tci_part u_part_se (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .req_valid(req_valid[15:12]),
    .req_addr(req_addr[127:96]),
    .req_cell(req_cell[47:36]),
    .rsp_valid(rsp_valid[15:12]),
    .rsp_cost(rsp_cost[383:288]),
    .rsp_block(rsp_block[15:12]),
    .gw_valid(gw_valid[3]),
    .gw_bank(gw_bank),
    .gw_addr(gw_addr),
    .gw_data(gw_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(sw_scan_out),
    .scan_out(se_scan_out)
  );

endmodule
