module batch_ctrl_miter
  import tci_pkg::*;
#(
  parameter bit OPEN_DONE = 1'b0,
  parameter bit ONE_BATCH = 1'b0
) (
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  grid_ready,
  input logic                  held_valid,
  input logic                  held_last,
  input logic                  grid_loaded,
  input logic                  batch_waiting,
  input logic [255:0]          committed_layers,
  input logic [5:0]            committed_ego_x,
  input logic [5:0]            committed_ego_y,
  input logic                  committed_seq,
  input logic                  grid_seq,
  input logic [255:0]          cand_rd_data,
  input logic [15:0]           rsp_valid,
  input logic [383:0]          rsp_cost,
  input logic [15:0]           rsp_block,
  input logic                  res_ready,
  input logic                  open_done
);

  typedef struct packed {
    logic        grid_open;
    logic        batch_start;
    logic        batch_active;
    logic        grid_frame;
    logic [5:0]  ego_x;
    logic [5:0]  ego_y;
    logic        weight_seq;
    logic        cfg_valid;
    logic [2:0]  cfg_addr;
    logic [31:0] cfg_data;
    logic        run_start;
    logic [15:0] batch_count;
    logic [15:0] batch_cycles;
  } ctrl_outputs_t;

  typedef struct packed {
    logic         rst_n;
    logic         scan_en;
    logic         grid_ready;
    logic         held_valid;
    logic         grid_loaded;
    logic         batch_waiting;
    logic [5:0]   ego_x;
    logic [5:0]   ego_y;
    logic [255:0] cand_rd_data;
    logic         res_ready;
  } drive_t;

  localparam logic [1:0] BATCH = 2'd2;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_BUSY = 2'd1;

  logic          clk;
  logic          first_step;
  ctrl_outputs_t original;
  ctrl_outputs_t mutant;
  logic          run_done;
  logic          running;
  logic          batch_done;
  drive_t        drive;

  formal_clock u_clock (
    .clk(clk),
    .first_step(first_step)
  );

  // The control task ties the inputs to one batch of untaken candidates and drops the strengthening invariants. Its
  // done pulse comes about 145 cycles after reset, and constant inputs let the solver reach it within a CI run.
  always_comb begin
    if (ONE_BATCH) begin
      drive = '{rst_n: !first_step, scan_en: 1'b0, grid_ready: 1'b0, held_valid: 1'b0, grid_loaded: 1'b1,
                batch_waiting: 1'b1, ego_x: '0, ego_y: '0, cand_rd_data: '0, res_ready: 1'b1};
    end else begin
      drive = '{rst_n: rst_n, scan_en: scan_en, grid_ready: grid_ready, held_valid: held_valid,
                grid_loaded: grid_loaded, batch_waiting: batch_waiting, ego_x: committed_ego_x,
                ego_y: committed_ego_y, cand_rd_data: cand_rd_data, res_ready: res_ready};
    end
  end

  tci_batch_ctrl u_original (
    .clk(clk),
    .rst_n(drive.rst_n),
    .scan_en(drive.scan_en),
    .grid_ready(drive.grid_ready),
    .held_valid(drive.held_valid),
    .held_last(held_last),
    .grid_open(original.grid_open),
    .grid_loaded(drive.grid_loaded),
    .batch_waiting(drive.batch_waiting),
    .batch_start(original.batch_start),
    .batch_active(original.batch_active),
    .grid_frame(original.grid_frame),
    .committed_layers(committed_layers),
    .committed_ego_x(drive.ego_x),
    .committed_ego_y(drive.ego_y),
    .committed_seq(committed_seq),
    .ego_x(original.ego_x),
    .ego_y(original.ego_y),
    .weight_seq(original.weight_seq),
    .cfg_valid(original.cfg_valid),
    .cfg_addr(original.cfg_addr),
    .cfg_data(original.cfg_data),
    .run_start(original.run_start),
    .batch_done(batch_done),
    .batch_count(original.batch_count),
    .batch_cycles(original.batch_cycles)
  );

  tci_batch_ctrl_mutant u_mutant (
    .clk(clk),
    .rst_n(drive.rst_n),
    .scan_en(drive.scan_en),
    .grid_ready(drive.grid_ready),
    .held_valid(drive.held_valid),
    .held_last(held_last),
    .grid_open(mutant.grid_open),
    .grid_loaded(drive.grid_loaded),
    .batch_waiting(drive.batch_waiting),
    .batch_start(mutant.batch_start),
    .batch_active(mutant.batch_active),
    .grid_frame(mutant.grid_frame),
    .committed_layers(committed_layers),
    .committed_ego_x(drive.ego_x),
    .committed_ego_y(drive.ego_y),
    .committed_seq(committed_seq),
    .ego_x(mutant.ego_x),
    .ego_y(mutant.ego_y),
    .weight_seq(mutant.weight_seq),
    .cfg_valid(mutant.cfg_valid),
    .cfg_addr(mutant.cfg_addr),
    .cfg_data(mutant.cfg_data),
    .run_start(mutant.run_start),
    .batch_done(batch_done),
    .batch_count(mutant.batch_count),
    .batch_cycles(mutant.batch_cycles)
  );

  // One engine serves both copies and is driven by the original. This is sound because the proof shows that the
  // mutant drives the same values in every cycle, so the engine sees what a mutant-driven engine would see. The leaf
  // resets of batch control and engine come from one flop stage, so one rst_n drives both.
  tci_engine u_engine (
    .clk(clk),
    .rst_n(drive.rst_n),
    .scan_en(drive.scan_en),
    .batch_start(original.batch_start),
    .run_start(original.run_start),
    .run_done(run_done),
    .running(running),
    .ego_x(original.ego_x),
    .ego_y(original.ego_y),
    .grid_seq(grid_seq),
    .weight_seq(original.weight_seq),
    .batch_count(original.batch_count[10:0]),
    .cand_rd_en(),
    .cand_rd_index(),
    .cand_rd_data(drive.cand_rd_data),
    .req_valid(),
    .req_addr(),
    .req_cell(),
    .rsp_valid(rsp_valid),
    .rsp_cost(rsp_cost),
    .rsp_block(rsp_block),
    .res_valid(),
    .res_ready(drive.res_ready),
    .res_data(),
    .batch_grants(),
    .latency(),
    .latency_measured()
  );

  // The open_done task replaces the engine's done pulse by a free input, to show that the proof rests on it.
  assign batch_done = OPEN_DONE ? open_done : run_done;

  // Both copies power up alike and are reset in the first cycle.
  always_comb begin
    if (first_step) begin
      assume (!drive.rst_n);
      assume (mutant == original && u_mutant.state == u_original.state &&
              u_mutant.configuring == u_original.configuring && u_mutant.config_step == u_original.config_step &&
              u_mutant.shadow_layers == u_original.shadow_layers &&
              u_mutant.cycle_count == u_original.cycle_count);
    end
  end

  // outputs
  always_comb begin
    count_equal: assert (mutant.batch_count == original.batch_count);
    cycles_equal: assert (mutant.batch_cycles == original.batch_cycles);
    outputs_equal: assert (mutant == original);
  end

  // the done pulse comes only during a batch
  always_comb begin
    if (!first_step) begin
      done_in_batch: assert (!batch_done || original.batch_active);
    end
  end

  // copies agree
  always_comb begin
    if (!ONE_BATCH) begin
      state_equal: assert (u_mutant.state == u_original.state && u_mutant.configuring == u_original.configuring &&
                           u_mutant.config_step == u_original.config_step &&
                           u_mutant.shadow_layers == u_original.shadow_layers);
      counter_equal: assert (u_original.state != BATCH || u_mutant.cycle_count == u_original.cycle_count);
    end
  end

  // candidates of the run, from the fetch to the result stage
  logic [7:0]            fetch_candidates;
  logic [LANES-1:0][3:0] lane_slots;
  logic [7:0]            lane_candidates;
  logic [7:0]            result_candidates;
  logic [7:0]            run_candidates;
  logic                  best_phase;
  logic                  engine_empty;

  always_comb begin
    fetch_candidates = {1'b0, u_engine.u_fetch.read_pending} + {1'b0, u_engine.u_fetch.point_valid} +
                       {1'b0, u_engine.u_fetch.offer_valid};
    if (u_engine.u_fetch.fetching) begin
      fetch_candidates = fetch_candidates + 8'd64 - {2'b00, u_engine.u_fetch.read_index};
    end
  end

  always_comb begin
    lane_candidates = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_candidates = lane_candidates + {4'd0, lane_slots[l]};
    end
  end

  assign result_candidates = {1'b0, u_engine.u_result.skid_valid} +
                             {1'b0, u_engine.u_result.res_valid && !u_engine.u_result.output_best};
  assign run_candidates = fetch_candidates + lane_candidates + result_candidates +
                          {2'b00, u_engine.u_result.beat_count};
  assign best_phase = u_engine.u_result.best_due || (u_engine.u_result.res_valid && u_engine.u_result.output_best);
  assign engine_empty = fetch_candidates == '0 && lane_candidates == '0 && result_candidates == '0 &&
                        u_engine.u_result.beat_count == '0;

  // A candidate holds a result slot of its lane from the hand-off until the result stage takes its beat. The slot of a
  // walked candidate stays busy until the cost of its last cell returns, so every busy slot has exactly one last-cell
  // mark ahead of it in the lane, counting a candidate that still has segments to walk as one mark.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] busy_slots;
    logic [3:0] last_marks;

    always_comb begin
      lane_slots[l] = '0;
      busy_slots = '0;
      for (int s = 0; s < 2; s++) begin
        lane_slots[l] = lane_slots[l] + {3'd0, u_engine.g_lane[l].u_lane.slot_state[s] != SLOT_FREE};
        busy_slots = busy_slots + {3'd0, u_engine.g_lane[l].u_lane.slot_state[s] == SLOT_BUSY};
      end
      last_marks = {3'd0, u_engine.g_lane[l].u_lane.pending != '0} +
                   {3'd0, u_engine.g_lane[l].u_lane.active && u_engine.g_lane[l].u_lane.step_last} +
                   {3'd0, u_engine.g_lane[l].u_lane.next_valid && u_engine.g_lane[l].u_lane.next_last} +
                   {3'd0, u_engine.g_lane[l].u_lane.head_valid && u_engine.g_lane[l].u_lane.head_last};
      for (int t = 1; t <= LATENCY; t++) begin
        last_marks = last_marks + {3'd0, u_engine.g_lane[l].u_lane.tag_valid[t] &&
                                         u_engine.g_lane[l].u_lane.tag_last[t]};
      end
    end

    always_comb begin
      if (!ONE_BATCH && !OPEN_DONE && !first_step) begin
        marks_match: assert (last_marks == busy_slots);
      end
    end
  end

  // Batch control runs the engine only in BATCH, and a run holds 64 candidates until the best beat. The reset
  // cycle is left out because the engine's flops are not yet reset.
  always_comb begin
    if (!ONE_BATCH && !OPEN_DONE && !first_step) begin
      config_sequence: assert (u_original.configuring ? u_original.state == BATCH && !running &&
                                                        u_original.config_step <= 4'd9
                                                      : u_original.config_step == (original.run_start ? 4'd10 : 4'd0));
      start_in_batch: assert (!original.run_start ||
                              (u_original.state == BATCH && !u_original.configuring && !running));
      running_in_batch: assert (!running || u_original.state == BATCH);
      idle_empty: assert (running || (engine_empty && !best_phase && !run_done));
      run_count: assert (!running || best_phase || run_done || run_candidates == 8'd64);
      best_alone: assert (!best_phase || engine_empty);
      best_due_empty: assert (!u_engine.u_result.best_due || !u_engine.u_result.res_valid);
    end
  end

endmodule
