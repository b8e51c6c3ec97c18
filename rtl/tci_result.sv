module tci_result
  import tci_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              run_start,

  input  logic [LANES-1:0]                  slot_valid,
  input  logic [LANES-1:0][SUM_BITS-1:0]    slot_cost,
  input  logic [LANES-1:0][5:0]             slot_index,
  input  logic [LANES-1:0]                  slot_blocked,
  input  logic [LANES-1:0]                  slot_off_grid,
  input  logic [LANES-1:0][8:0]             slot_cells,
  output logic [LANES-1:0]                  slot_taken,

  input  logic                              grid_seq,
  input  logic                              weight_seq,
  input  logic [10:0]                       batch_count,
  output logic                              res_valid,
  input  logic                              res_ready,
  output logic [63:0]                       res_data,
  output logic                              run_done
);

  // beat fields below the sequence bits: cells, off_grid, blocked, feasible, index, cost
  localparam int BEAT_BITS = 9 + 3 + 6 + SUM_BITS;

  // lane select, lowest lane first
  logic [LANES-1:0]     pick;
  logic [SUM_BITS-1:0]  pick_cost;
  logic [5:0]           pick_index;
  logic                 pick_blocked;
  logic                 pick_off_grid;
  logic [8:0]           pick_cells;
  logic [BEAT_BITS-1:0] pick_beat;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      pick[l] = slot_valid[l] && !seen;
      seen = seen || slot_valid[l];
    end
  end

  always_comb begin
    pick_cost = '0;
    pick_index = '0;
    pick_blocked = 1'b0;
    pick_off_grid = 1'b0;
    pick_cells = '0;
    for (int l = 0; l < LANES; l++) begin
      pick_cost = pick_cost | (slot_cost[l] & {SUM_BITS{pick[l]}});
      pick_index = pick_index | (slot_index[l] & {6{pick[l]}});
      pick_blocked = pick_blocked | (slot_blocked[l] & pick[l]);
      pick_off_grid = pick_off_grid | (slot_off_grid[l] & pick[l]);
      pick_cells = pick_cells | (slot_cells[l] & {9{pick[l]}});
    end
  end

  assign pick_beat = {pick_cells, pick_off_grid, pick_blocked, !pick_blocked && !pick_off_grid, pick_index, pick_cost};

  // output register and skid
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] output_beat;
  logic [10:0]          output_batch;
  logic                 output_weight_seq;
  logic                 output_grid_seq;
  logic                 output_best;
  logic                 arrive;
  logic                 accept;
  logic                 output_open;
  logic                 best_due;
  logic [5:0]           beat_count;
  logic [BEAT_BITS-1:0] best_beat;

  assign arrive = slot_valid != '0 && !skid_valid;
  assign slot_taken = pick & {LANES{!skid_valid}};
  assign accept = res_valid && res_ready;
  assign output_open = !res_valid || accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      output_best <= 1'b0;
      skid_valid <= 1'b0;
      best_due <= 1'b0;
      beat_count <= '0;
      run_done <= 1'b0;
    end else begin
      if (output_open) begin
        res_valid <= skid_valid || arrive || best_due;
        output_best <= best_due;
        skid_valid <= 1'b0;
        best_due <= 1'b0;
      end else if (arrive) begin
        skid_valid <= 1'b1;
      end
      if (run_start) begin
        beat_count <= '0;
      end else if (accept && !output_best) begin
        beat_count <= beat_count + 6'd1;
        if (beat_count == 6'd63) begin
          best_due <= 1'b1;
        end
      end
      run_done <= accept && output_best;
    end
  end

  logic output_clk;
  logic skid_clk;

  tci_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_open && (skid_valid || arrive || best_due)),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  tci_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (!output_open && arrive),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  // the batch's own fields are held with the beat, so that every bit of res_data leaves from this register
  always_ff @(posedge output_clk) begin
    output_batch <= batch_count;
    output_weight_seq <= weight_seq;
    output_grid_seq <= grid_seq;
    if (skid_valid) begin
      output_beat <= skid_beat;
    end else if (arrive) begin
      output_beat <= pick_beat;
    end else begin
      output_beat <= best_beat;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= pick_beat;
  end

  assign res_data = {output_batch, output_beat[BEAT_BITS-1 -: 9], output_weight_seq, output_grid_seq, output_best,
                     output_beat[BEAT_BITS-10:0]};

  // running best of accepted beats, lowest cost then lowest index
  logic [SUM_BITS-1:0] output_cost;
  logic [5:0]          output_index;
  logic                output_feasible;
  logic                best_valid;
  logic [SUM_BITS-1:0] best_cost;
  logic [5:0]          best_index;
  logic [8:0]          best_cells;
  logic                better;
  logic                best_clk;

  assign output_cost = output_beat[SUM_BITS-1:0];
  assign output_index = output_beat[SUM_BITS +: 6];
  assign output_feasible = output_beat[SUM_BITS+6];
  assign better = output_feasible && (!best_valid || output_cost < best_cost ||
                                      (output_cost == best_cost && output_index < best_index));

  tci_clock_gate u_best_gate (
    .clk      (clk),
    .enable   (accept && !output_best && better),
    .scan_en  (scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost <= output_cost;
    best_index <= output_index;
    best_cells <= output_beat[BEAT_BITS-1 -: 9];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (run_start) begin
      best_valid <= 1'b0;
    end else if (accept && !output_best && better) begin
      best_valid <= 1'b1;
    end
  end

  always_comb begin
    if (best_valid) begin
      best_beat = {best_cells, 1'b0, 1'b0, 1'b1, best_index, best_cost};
    end else begin
      best_beat = {9'd0, 1'b0, 1'b0, 1'b0, 6'd0, {SUM_BITS{1'b1}}};
    end
  end

endmodule
