module tci_batch_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grid_ready,
  input  logic         held_valid,
  input  logic         held_last,
  output logic         grid_open,
  input  logic         grid_loaded,
  input  logic         batch_waiting,
  output logic         batch_start,
  output logic         batch_active,
  output logic         grid_frame,
  input  logic [255:0] committed_layers,
  input  logic [5:0]   committed_ego_x,
  input  logic [5:0]   committed_ego_y,
  input  logic         committed_seq,
  output logic [5:0]   ego_x,
  output logic [5:0]   ego_y,
  output logic         weight_seq,
  output logic         cfg_valid,
  output logic [2:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic         run_start,
  input  logic         batch_done,
  output logic [15:0]  batch_count,
  output logic [15:0]  batch_cycles
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    GRID  = 2'd1,
    BATCH = 2'd2
  } ctrl_state_t;

  ctrl_state_t  state;
  logic         frame_end;
  logic         configuring;
  logic [3:0]   config_step;
  logic         config_send;
  logic [15:0]  cycle_count;
  logic         shadow_clk;
  logic         config_clk;
  logic [255:0] shadow_layers;

  // A batch starts only while the grid port is closed and holds no beat, so no grid beat can be taken in its first
  // cycle. batch_done is the result stage's registered pulse, a cycle after the best beat's handshake.
  assign frame_end = held_valid & held_last;
  assign batch_start = (state == IDLE) & ~grid_ready & ~held_valid & batch_waiting & grid_loaded;
  assign batch_active = state == BATCH;
  assign grid_frame = state == GRID;

  // turn taking between grid frames and batches
  always_comb begin
    grid_open = 1'b0;
    case (state)
      IDLE: begin
        if (held_valid) begin
          grid_open = ~held_last;
        end else begin
          grid_open = ~(batch_waiting & grid_loaded);
        end
      end
      GRID: begin
        grid_open = ~frame_end;
      end
      BATCH: begin
        grid_open = batch_done;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (held_valid && !held_last) begin
            state <= GRID;
          end else if (batch_start) begin
            state <= BATCH;
          end
        end
        GRID: begin
          if (frame_end) begin
            state <= IDLE;
          end
        end
        BATCH: begin
          if (batch_done) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // shadow copy of the committed set
  tci_clock_gate u_gate_shadow (
    .clk(clk),
    .enable(batch_start),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_layers <= committed_layers;
    ego_x <= committed_ego_x;
    ego_y <= committed_ego_y;
    weight_seq <= committed_seq;
  end

  // layer words 0 to 7, then run_start two cycles after the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configuring <= 1'b0;
      config_step <= '0;
      cfg_valid <= 1'b0;
      run_start <= 1'b0;
    end else begin
      if (batch_start) begin
        configuring <= 1'b1;
      end else if (config_step == 4'd9) begin
        configuring <= 1'b0;
      end
      config_step <= configuring ? config_step + 4'd1 : 4'd0;
      cfg_valid <= config_send;
      run_start <= configuring & (config_step == 4'd9);
    end
  end

  assign config_send = configuring & ~config_step[3];

  tci_clock_gate u_gate_config (
    .clk(clk),
    .enable(config_send),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_addr <= config_step[2:0];
    cfg_data <= shadow_layers[32 * config_step[2:0] +: 32];
  end

  // batch count and cycles from shadow copy to best beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_count <= '0;
      batch_cycles <= '0;
      cycle_count <= '0;
    end else begin
      // Start at 1, so that the count taken at the done pulse, a cycle after the best beat, includes the shadow
      // copy cycle and the best beat's cycle.
      if (batch_start) begin
        cycle_count <= 16'd1;
      end else if (state == BATCH && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (batch_done) begin
        batch_count <= batch_count + 16'd1;
        batch_cycles <= cycle_count;
      end
    end
  end

endmodule
