module batch_ctrl_miter #(
  parameter bit DONE_IN_BATCH = 1'b1
) (
  input logic         rst_n,
  input logic         scan_en,
  input logic         grid_ready,
  input logic         held_valid,
  input logic         held_last,
  input logic         grid_loaded,
  input logic         batch_waiting,
  input logic [255:0] committed_layers,
  input logic [5:0]   committed_ego_x,
  input logic [5:0]   committed_ego_y,
  input logic         committed_seq,
  input logic         batch_done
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

  localparam logic [1:0] BATCH = 2'd2;

  logic          clk;
  logic          first_step;
  ctrl_outputs_t original;
  ctrl_outputs_t mutant;

  formal_clock u_clock (
    .clk(clk),
    .first_step(first_step)
  );

  tci_batch_ctrl u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grid_ready(grid_ready),
    .held_valid(held_valid),
    .held_last(held_last),
    .grid_open(original.grid_open),
    .grid_loaded(grid_loaded),
    .batch_waiting(batch_waiting),
    .batch_start(original.batch_start),
    .batch_active(original.batch_active),
    .grid_frame(original.grid_frame),
    .committed_layers(committed_layers),
    .committed_ego_x(committed_ego_x),
    .committed_ego_y(committed_ego_y),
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
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grid_ready(grid_ready),
    .held_valid(held_valid),
    .held_last(held_last),
    .grid_open(mutant.grid_open),
    .grid_loaded(grid_loaded),
    .batch_waiting(batch_waiting),
    .batch_start(mutant.batch_start),
    .batch_active(mutant.batch_active),
    .grid_frame(mutant.grid_frame),
    .committed_layers(committed_layers),
    .committed_ego_x(committed_ego_x),
    .committed_ego_y(committed_ego_y),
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

  // Both copies power up alike and are reset in the first cycle.
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (mutant == original && u_mutant.state == u_original.state &&
              u_mutant.configuring == u_original.configuring && u_mutant.config_step == u_original.config_step &&
              u_mutant.shadow_layers == u_original.shadow_layers &&
              u_mutant.cycle_count == u_original.cycle_count);
    end
  end

  // The result stage sends its done pulse only while a batch runs (specification, Batch control). The open_done task clears
  // DONE_IN_BATCH to show that the proof rests on this rule.
  always_comb begin
    if (DONE_IN_BATCH) begin
      assume (!batch_done || original.batch_active);
    end
  end

  // outputs
  always_comb begin
    count_equal: assert (mutant.batch_count == original.batch_count);
    cycles_equal: assert (mutant.batch_cycles == original.batch_cycles);
    outputs_equal: assert (mutant == original);
  end

  // strengthening invariants
  always_comb begin
    state_equal: assert (u_mutant.state == u_original.state && u_mutant.configuring == u_original.configuring &&
                         u_mutant.config_step == u_original.config_step &&
                         u_mutant.shadow_layers == u_original.shadow_layers);
    counter_equal: assert (u_original.state != BATCH || u_mutant.cycle_count == u_original.cycle_count);
  end

endmodule
