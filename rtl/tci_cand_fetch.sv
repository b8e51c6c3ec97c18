module tci_cand_fetch
  import tci_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              run_start,
  input  logic [5:0]                        ego_x,
  input  logic [5:0]                        ego_y,

  output logic                              cand_rd_en,
  output logic [5:0]                        cand_rd_index,
  input  logic [255:0]                      cand_rd_data,

  input  logic [LANES-1:0]                  lane_want,
  output logic [LANES-1:0]                  lane_take,
  output logic [SEGMENTS-1:0][5:0]          offer_start_x,
  output logic [SEGMENTS-1:0][5:0]          offer_start_y,
  output logic [SEGMENTS-1:0][5:0]          offer_length,
  output logic [SEGMENTS-1:0][5:0]          offer_minor,
  output logic [SEGMENTS-1:0]               offer_x_major,
  output logic [SEGMENTS-1:0]               offer_x_negative,
  output logic [SEGMENTS-1:0]               offer_y_negative,
  output logic [SEGMENTS-1:0]               offer_mask,
  output logic [8:0]                        offer_cells,
  output logic                              offer_off_grid,
  output logic [5:0]                        offer_index
);

  logic       fetching;
  logic [5:0] read_index;
  logic       read_pending;
  logic       point_valid;
  logic       offer_valid;
  logic       point_move;
  logic       taken;
  logic [1:0] in_flight;

  // read issue
  assign in_flight = {1'b0, read_pending} + {1'b0, point_valid} + {1'b0, offer_valid};
  assign cand_rd_en = fetching && in_flight <= 2'd1;
  assign cand_rd_index = read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      read_index <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= cand_rd_en;
      if (run_start) begin
        fetching <= 1'b1;
        read_index <= '0;
      end else if (cand_rd_en) begin
        read_index <= read_index + 6'd1;
        if (read_index == 6'd63) begin
          fetching <= 1'b0;
        end
      end
    end
  end

  // waypoint register
  logic [SEGMENTS-1:0][5:0] point_x;
  logic [SEGMENTS-1:0][5:0] point_y;
  logic                     point_off_grid;
  logic                     point_clk;
  logic [SEGMENTS-1:0]      outside;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      outside[k] = |cand_rd_data[32*k+6 +: 10] | |cand_rd_data[32*k+22 +: 10];
    end
  end

  tci_clock_gate u_point_gate (
    .clk      (clk),
    .enable   (read_pending),
    .scan_en  (scan_en),
    .gated_clk(point_clk)
  );

  always_ff @(posedge point_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      point_x[k] <= cand_rd_data[32*k +: 6];
      point_y[k] <= cand_rd_data[32*k+16 +: 6];
    end
    point_off_grid <= |outside;
  end

  // segment decode
  logic [SEGMENTS-1:0][5:0] start_x;
  logic [SEGMENTS-1:0][5:0] start_y;
  logic [SEGMENTS-1:0][5:0] distance_x;
  logic [SEGMENTS-1:0][5:0] distance_y;
  logic [SEGMENTS-1:0]      x_negative;
  logic [SEGMENTS-1:0]      y_negative;
  logic [SEGMENTS-1:0]      x_major;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      if (k == 0) begin
        start_x[k] = ego_x;
        start_y[k] = ego_y;
      end else begin
        start_x[k] = point_x[k-1];
        start_y[k] = point_y[k-1];
      end
      x_negative[k] = point_x[k] < start_x[k];
      y_negative[k] = point_y[k] < start_y[k];
      distance_x[k] = x_negative[k] ? start_x[k] - point_x[k] : point_x[k] - start_x[k];
      distance_y[k] = y_negative[k] ? start_y[k] - point_y[k] : point_y[k] - start_y[k];
      x_major[k] = distance_x[k] >= distance_y[k];
    end
  end

  assign point_move = point_valid && (!offer_valid || taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      point_valid <= read_pending || (point_valid && !point_move);
      offer_valid <= point_move || (offer_valid && !taken);
    end
  end

  // offered candidate
  logic offer_clk;

  tci_clock_gate u_offer_gate (
    .clk      (clk),
    .enable   (point_move),
    .scan_en  (scan_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      offer_start_x[k] <= start_x[k];
      offer_start_y[k] <= start_y[k];
      offer_length[k] <= x_major[k] ? distance_x[k] : distance_y[k];
      offer_minor[k] <= x_major[k] ? distance_y[k] : distance_x[k];
    end
    offer_x_major <= x_major;
    offer_x_negative <= x_negative;
    offer_y_negative <= y_negative;
    offer_off_grid <= point_off_grid;
  end

  // mask and cell count
  always_comb begin
    offer_cells = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      offer_mask[k] = !offer_off_grid && offer_length[k] != '0;
      offer_cells = offer_cells + {3'd0, offer_length[k]};
    end
    if (offer_off_grid) begin
      offer_cells = '0;
    end
  end

  // hand-off to the lowest free lane
  always_comb begin
    logic claimed;
    claimed = !offer_valid;
    for (int l = 0; l < LANES; l++) begin
      lane_take[l] = lane_want[l] && !claimed;
      claimed = claimed || lane_want[l];
    end
  end

  assign taken = |lane_take;

  // candidates leave in index order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_index <= '0;
    end else if (run_start) begin
      offer_index <= '0;
    end else if (taken) begin
      offer_index <= offer_index + 6'd1;
    end
  end

endmodule
