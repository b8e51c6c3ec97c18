module tci_engine
  import tci_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             batch_start,
  input  logic             run_start,
  output logic             run_done,
  output logic             running,
  input  logic [5:0]       ego_x,
  input  logic [5:0]       ego_y,
  input  logic             grid_seq,
  input  logic             weight_seq,
  input  logic [10:0]      batch_count,

  output logic             cand_rd_en,
  output logic [5:0]       cand_rd_index,
  input  logic [255:0]     cand_rd_data,

  output logic [15:0]      req_valid,
  output logic [127:0]     req_addr,
  output logic [47:0]      req_cell,
  input  logic [15:0]      rsp_valid,
  input  logic [383:0]     rsp_cost,
  input  logic [15:0]      rsp_block,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,

  output logic [15:0]      batch_grants,
  output logic [79:0]      latency,
  output logic [15:0]      latency_measured
);

  // candidate hand-off
  logic [LANES-1:0]               lane_want;
  logic [LANES-1:0]               lane_take;
  logic [SEGMENTS-1:0][5:0]       offer_start_x;
  logic [SEGMENTS-1:0][5:0]       offer_start_y;
  logic [SEGMENTS-1:0][5:0]       offer_length;
  logic [SEGMENTS-1:0][5:0]       offer_minor;
  logic [SEGMENTS-1:0]            offer_x_major;
  logic [SEGMENTS-1:0]            offer_x_negative;
  logic [SEGMENTS-1:0]            offer_y_negative;
  logic [SEGMENTS-1:0]            offer_mask;
  logic [8:0]                     offer_cells;
  logic                           offer_off_grid;
  logic [5:0]                     offer_index;

  // lane requests and costs
  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0][BANKS-1:0]       head_select;
  logic [LANES-1:0][3:0]             head_bank;
  logic [LANES-1:0][ADDR_BITS-1:0]   head_addr;
  logic [LANES-1:0][CELL_BITS-1:0]   head_cell;
  logic [LANES-1:0]                  lane_grant;
  logic [BANKS-1:0][LANES-1:0]       bank_grant;
  logic [LANES-1:0]                  lane_fill;
  logic [LANES-1:0][COST_BITS-1:0]   lane_cost;
  logic [LANES-1:0]                  lane_block;
  logic [BANKS-1:0]                  spine_valid;

  // lane results
  logic [LANES-1:0]                  slot_valid;
  logic [LANES-1:0][SUM_BITS-1:0]    slot_cost;
  logic [LANES-1:0][5:0]             slot_index;
  logic [LANES-1:0]                  slot_blocked;
  logic [LANES-1:0]                  slot_off_grid;
  logic [LANES-1:0][8:0]             slot_cells;
  logic [LANES-1:0]                  slot_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (run_start) begin
      running <= 1'b1;
    end else if (run_done) begin
      running <= 1'b0;
    end
  end

  tci_cand_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .run_start       (run_start),
    .ego_x           (ego_x),
    .ego_y           (ego_y),
    .cand_rd_en      (cand_rd_en),
    .cand_rd_index   (cand_rd_index),
    .cand_rd_data    (cand_rd_data),
    .lane_want       (lane_want),
    .lane_take       (lane_take),
    .offer_start_x   (offer_start_x),
    .offer_start_y   (offer_start_y),
    .offer_length    (offer_length),
    .offer_minor     (offer_minor),
    .offer_x_major   (offer_x_major),
    .offer_x_negative(offer_x_negative),
    .offer_y_negative(offer_y_negative),
    .offer_mask      (offer_mask),
    .offer_cells     (offer_cells),
    .offer_off_grid  (offer_off_grid),
    .offer_index     (offer_index)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tci_lane #(
      .LANE(l)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .want            (lane_want[l]),
      .take            (lane_take[l]),
      .offer_start_x   (offer_start_x),
      .offer_start_y   (offer_start_y),
      .offer_length    (offer_length),
      .offer_minor     (offer_minor),
      .offer_x_major   (offer_x_major),
      .offer_x_negative(offer_x_negative),
      .offer_y_negative(offer_y_negative),
      .offer_mask      (offer_mask),
      .offer_cells     (offer_cells),
      .offer_off_grid  (offer_off_grid),
      .offer_index     (offer_index),
      .head_valid      (head_valid[l]),
      .head_select     (head_select[l]),
      .head_bank       (head_bank[l]),
      .head_addr       (head_addr[l]),
      .head_cell       (head_cell[l]),
      .grant           (lane_grant[l]),
      .fill            (lane_fill[l]),
      .cell_cost       (lane_cost[l]),
      .cell_block      (lane_block[l]),
      .result_valid    (slot_valid[l]),
      .result_cost     (slot_cost[l]),
      .result_index    (slot_index[l]),
      .result_blocked  (slot_blocked[l]),
      .result_off_grid (slot_off_grid[l]),
      .result_cells    (slot_cells[l]),
      .result_taken    (slot_taken[l])
    );
  end

  tci_scheduler u_scheduler (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_select(head_select),
    .lane_grant (lane_grant),
    .bank_grant (bank_grant)
  );

  tci_req_xbar u_req_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bank_grant(bank_grant),
    .head_addr (head_addr),
    .head_cell (head_cell),
    .req_valid (req_valid),
    .req_addr  (req_addr),
    .req_cell  (req_cell)
  );

  tci_rsp_xbar u_rsp_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rsp_valid  (rsp_valid),
    .rsp_cost   (rsp_cost),
    .rsp_block  (rsp_block),
    .head_bank  (head_bank),
    .lane_fill  (lane_fill),
    .spine_valid(spine_valid),
    .lane_cost  (lane_cost),
    .lane_block (lane_block)
  );

  tci_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run_start    (run_start),
    .slot_valid   (slot_valid),
    .slot_cost    (slot_cost),
    .slot_index   (slot_index),
    .slot_blocked (slot_blocked),
    .slot_off_grid(slot_off_grid),
    .slot_cells   (slot_cells),
    .slot_taken   (slot_taken),
    .grid_seq     (grid_seq),
    .weight_seq   (weight_seq),
    .batch_count  (batch_count),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .run_done     (run_done)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_monitor
    tci_latency_monitor u_monitor (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (req_valid[b]),
      .arrival (spine_valid[b]),
      .latency (latency[5*b +: 5]),
      .measured(latency_measured[b])
    );
  end

  tci_grant_counter u_grant_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .batch_start(batch_start),
    .req_valid  (req_valid),
    .grants     (batch_grants)
  );

endmodule
