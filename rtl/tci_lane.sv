module tci_lane
  import tci_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  output logic                          want,
  input  logic                          take,
  input  logic [SEGMENTS-1:0][5:0]      offer_start_x,
  input  logic [SEGMENTS-1:0][5:0]      offer_start_y,
  input  logic [SEGMENTS-1:0][5:0]      offer_length,
  input  logic [SEGMENTS-1:0][5:0]      offer_minor,
  input  logic [SEGMENTS-1:0]           offer_x_major,
  input  logic [SEGMENTS-1:0]           offer_x_negative,
  input  logic [SEGMENTS-1:0]           offer_y_negative,
  input  logic [SEGMENTS-1:0]           offer_mask,
  input  logic [8:0]                    offer_cells,
  input  logic                          offer_off_grid,
  input  logic [5:0]                    offer_index,

  output logic                          head_valid,
  output logic [BANKS-1:0]              head_select,
  output logic [3:0]                    head_bank,
  output logic [ADDR_BITS-1:0]          head_addr,
  output logic [CELL_BITS-1:0]          head_cell,
  input  logic                          grant,

  output logic                          fill,
  input  logic [COST_BITS-1:0]          cell_cost,
  input  logic                          cell_block,

  output logic                          result_valid,
  output logic [SUM_BITS-1:0]           result_cost,
  output logic [5:0]                    result_index,
  output logic                          result_blocked,
  output logic                          result_off_grid,
  output logic [8:0]                    result_cells,
  input  logic                          result_taken
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_BUSY = 2'd1;
  localparam logic [1:0] SLOT_DONE = 2'd2;

  // candidate registers
  logic [SEGMENTS-1:0][5:0] start_x;
  logic [SEGMENTS-1:0][5:0] start_y;
  logic [SEGMENTS-1:0][5:0] length;
  logic [SEGMENTS-1:0][5:0] minor;
  logic [SEGMENTS-1:0]      x_major;
  logic [SEGMENTS-1:0]      x_negative;
  logic [SEGMENTS-1:0]      y_negative;
  logic [SEGMENTS-1:0]      pending;
  logic                     candidate_clk;
  logic                     walked;

  assign walked = |offer_mask;

  tci_clock_gate u_candidate_gate (
    .clk      (clk),
    .enable   (take && walked),
    .scan_en  (scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    start_x <= offer_start_x;
    start_y <= offer_start_y;
    length <= offer_length;
    minor <= offer_minor;
    x_major <= offer_x_major;
    x_negative <= offer_x_negative;
    y_negative <= offer_y_negative;
  end

  // next segment in the order LANE, LANE+1, ...
  logic [SEGMENTS-1:0] rotated;
  logic [SEGMENTS-1:0] rotated_first;
  logic [SEGMENTS-1:0] pick;
  logic                pick_last;
  logic [2:0]          pick_layer;
  logic [5:0]          pick_start_x;
  logic [5:0]          pick_start_y;
  logic [5:0]          pick_length;
  logic [5:0]          pick_minor;
  logic                pick_x_major;
  logic                pick_x_negative;
  logic                pick_y_negative;

  always_comb begin
    logic seen;
    for (int i = 0; i < SEGMENTS; i++) begin
      rotated[i] = pending[(LANE + i) % SEGMENTS];
    end
    seen = 1'b0;
    for (int i = 0; i < SEGMENTS; i++) begin
      rotated_first[i] = rotated[i] && !seen;
      seen = seen || rotated[i];
    end
    for (int i = 0; i < SEGMENTS; i++) begin
      pick[(LANE + i) % SEGMENTS] = rotated_first[i];
    end
  end

  assign pick_last = (pending & ~pick) == '0;

  always_comb begin
    pick_layer = '0;
    pick_start_x = '0;
    pick_start_y = '0;
    pick_length = '0;
    pick_minor = '0;
    pick_x_major = 1'b0;
    pick_x_negative = 1'b0;
    pick_y_negative = 1'b0;
    for (int k = 0; k < SEGMENTS; k++) begin
      pick_layer = pick_layer | (3'(k) & {3{pick[k]}});
      pick_start_x = pick_start_x | (start_x[k] & {6{pick[k]}});
      pick_start_y = pick_start_y | (start_y[k] & {6{pick[k]}});
      pick_length = pick_length | (length[k] & {6{pick[k]}});
      pick_minor = pick_minor | (minor[k] & {6{pick[k]}});
      pick_x_major = pick_x_major | (x_major[k] & pick[k]);
      pick_x_negative = pick_x_negative | (x_negative[k] & pick[k]);
      pick_y_negative = pick_y_negative | (y_negative[k] & pick[k]);
    end
  end

  // stepper
  logic       active;
  logic [5:0] step_x;
  logic [5:0] step_y;
  logic [7:0] error;
  logic [5:0] remaining;
  logic [5:0] step_length;
  logic [5:0] step_minor;
  logic       step_x_major;
  logic       step_x_negative;
  logic       step_y_negative;
  logic       step_last;
  logic [2:0] step_layer;

  logic [7:0] error_sum;
  logic       minor_move;
  logic [7:0] error_next;
  logic [5:0] cell_x;
  logic [5:0] cell_y;
  logic       segment_end;
  logic       next_valid;

  assign error_sum = error + {1'b0, step_minor, 1'b0};
  assign minor_move = error_sum >= {1'b0, step_length, 1'b0};
  assign error_next = minor_move ? error_sum - {1'b0, step_length, 1'b0} : error_sum;

  always_comb begin
    cell_x = step_x;
    cell_y = step_y;
    if (step_x_major || minor_move) begin
      cell_x = step_x_negative ? step_x - 6'd1 : step_x + 6'd1;
    end
    if (!step_x_major || minor_move) begin
      cell_y = step_y_negative ? step_y - 6'd1 : step_y + 6'd1;
    end
  end

  assign segment_end = remaining == 6'd1;

  // request pair
  logic [3:0]           cell_bank;
  logic [BANKS-1:0]     cell_select;
  logic [ADDR_BITS-1:0] cell_addr;
  logic [CELL_BITS-1:0] cell_index;
  logic                 cell_last;
  logic [BANKS-1:0]     next_select;
  logic [3:0]           next_bank;
  logic [ADDR_BITS-1:0] next_addr;
  logic [CELL_BITS-1:0] next_cell;
  logic                 next_last;
  logic                 head_last;

  assign cell_bank = bank_of(step_layer, cell_y[5:1], cell_x[5:2]);
  assign cell_addr = word_of(step_layer, cell_y[5:1], cell_x[5:2]);
  assign cell_index = {cell_y[0], cell_x[1:0]};
  assign cell_select = BANKS'(1) << cell_bank;
  assign cell_last = step_last && segment_end;

  // The grant settles late in the cycle, after the scheduler. Every register that it steers therefore takes a
  // next value worked out from the registers for each value of the grant, and the grant only selects between them.
  // Both values are kept through synthesis, which sees the grant as an early input of the lane and would otherwise
  // fold it back into the next-state logic.
  typedef struct packed {
    logic                 active;
    logic [SEGMENTS-1:0]  pending;
    logic [5:0]           step_x;
    logic [5:0]           step_y;
    logic [7:0]           error;
    logic [5:0]           remaining;
    logic [5:0]           step_length;
    logic [5:0]           step_minor;
    logic                 step_x_major;
    logic                 step_x_negative;
    logic                 step_y_negative;
    logic [2:0]           step_layer;
    logic                 step_last;
    logic                 head_valid;
    logic                 next_valid;
    logic [BANKS-1:0]     next_select;
    logic [3:0]           next_bank;
    logic [ADDR_BITS-1:0] next_addr;
    logic [CELL_BITS-1:0] next_cell;
    logic                 next_last;
    logic [BANKS-1:0]     head_select;
    logic [3:0]           head_bank;
    logic [ADDR_BITS-1:0] head_addr;
    logic [CELL_BITS-1:0] head_cell;
    logic                 head_last;
  } walk_state_t;

  walk_state_t walk;
  (* keep *) walk_state_t walk_held;
  (* keep *) walk_state_t walk_granted;

  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin
      walk_state_t walk_next;
      logic        head_take;
      logic        room;
      logic        emit;
      logic        load;

      head_take = !walk.head_valid || granted == 1;
      room = head_take || !walk.next_valid;
      emit = walk.active && room;
      load = (walk.pending != '0) && (!walk.active || (emit && segment_end));
      walk_next = walk;

      // walk state
      if (load) begin
        walk_next.active = 1'b1;
      end else if (emit && segment_end) begin
        walk_next.active = 1'b0;
      end
      if (take && walked) begin
        walk_next.pending = offer_mask;
      end else if (load) begin
        walk_next.pending = walk.pending & ~pick;
      end

      // stepper
      if (load) begin
        walk_next.step_x = pick_start_x;
        walk_next.step_y = pick_start_y;
        walk_next.error = {2'b00, pick_length};
        walk_next.remaining = pick_length;
        walk_next.step_length = pick_length;
        walk_next.step_minor = pick_minor;
        walk_next.step_x_major = pick_x_major;
        walk_next.step_x_negative = pick_x_negative;
        walk_next.step_y_negative = pick_y_negative;
        walk_next.step_layer = pick_layer;
        walk_next.step_last = pick_last;
      end else if (emit) begin
        walk_next.step_x = cell_x;
        walk_next.step_y = cell_y;
        walk_next.error = error_next;
        walk_next.remaining = walk.remaining - 6'd1;
      end

      // request pair
      if (head_take) begin
        walk_next.head_valid = walk.next_valid || emit;
        walk_next.next_valid = walk.next_valid && emit;
      end else begin
        walk_next.next_valid = walk.next_valid || emit;
      end
      if (room) begin
        walk_next.next_select = cell_select;
        walk_next.next_bank = cell_bank;
        walk_next.next_addr = cell_addr;
        walk_next.next_cell = cell_index;
        walk_next.next_last = cell_last;
      end
      if (head_take) begin
        if (walk.next_valid) begin
          walk_next.head_select = walk.next_select;
          walk_next.head_bank = walk.next_bank;
          walk_next.head_addr = walk.next_addr;
          walk_next.head_cell = walk.next_cell;
          walk_next.head_last = walk.next_last;
        end else begin
          walk_next.head_select = cell_select;
          walk_next.head_bank = cell_bank;
          walk_next.head_addr = cell_addr;
          walk_next.head_cell = cell_index;
          walk_next.head_last = cell_last;
        end
      end

      if (!rst_n) begin
        walk_next.active = 1'b0;
        walk_next.pending = '0;
        walk_next.head_valid = 1'b0;
        walk_next.next_valid = 1'b0;
      end

      if (granted == 1) begin
        walk_granted = walk_next;
      end else begin
        walk_held = walk_next;
      end
    end
  end

  // Stepper, head and next registers use enable muxes and no clock gate, because their enable follows the
  // grant late in the cycle.
  always_ff @(posedge clk) begin
    walk <= grant ? walk_granted : walk_held;
  end

  assign active = walk.active;
  assign pending = walk.pending;
  assign step_x = walk.step_x;
  assign step_y = walk.step_y;
  assign error = walk.error;
  assign remaining = walk.remaining;
  assign step_length = walk.step_length;
  assign step_minor = walk.step_minor;
  assign step_x_major = walk.step_x_major;
  assign step_x_negative = walk.step_x_negative;
  assign step_y_negative = walk.step_y_negative;
  assign step_layer = walk.step_layer;
  assign step_last = walk.step_last;
  assign head_valid = walk.head_valid;
  assign next_valid = walk.next_valid;
  assign next_select = walk.next_select;
  assign next_bank = walk.next_bank;
  assign next_addr = walk.next_addr;
  assign next_cell = walk.next_cell;
  assign next_last = walk.next_last;
  assign head_select = walk.head_select;
  assign head_bank = walk.head_bank;
  assign head_addr = walk.head_addr;
  assign head_cell = walk.head_cell;
  assign head_last = walk.head_last;

  // tags of granted cells, cycles 1 to 11
  logic [LATENCY:1] tag_valid;
  logic [LATENCY:1] tag_last;
  logic             arrive;
  logic             arrive_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-1:1], grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[LATENCY-1:1], head_last};
  end

  assign fill = tag_valid[LATENCY-1];
  assign arrive = tag_valid[LATENCY];
  assign arrive_last = tag_last[LATENCY];

  // result slots, allocated and released in turn
  logic [1:0][1:0]          slot_state;
  logic                     alloc_slot;
  logic                     release_slot;
  logic                     sum_slot;
  logic [1:0][SUM_BITS-1:0] slot_cost;
  logic [1:0]               slot_blocked;
  logic [1:0][5:0]          slot_index;
  logic [1:0]               slot_off_grid;
  logic [1:0][8:0]          slot_cells;

  assign want = slot_state[alloc_slot] == SLOT_FREE && pending == '0;

  // costs return in walk order, so they belong to the oldest busy slot
  assign sum_slot = (slot_state[release_slot] == SLOT_BUSY) ? release_slot : !release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      alloc_slot <= 1'b0;
      release_slot <= 1'b0;
    end else begin
      if (take) begin
        alloc_slot <= !alloc_slot;
      end
      if (result_taken) begin
        release_slot <= !release_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (take && alloc_slot == 1'(s)) begin
          slot_state[s] <= walked ? SLOT_BUSY : SLOT_DONE;
        end else if (arrive && arrive_last && sum_slot == 1'(s)) begin
          slot_state[s] <= SLOT_DONE;
        end else if (result_taken && release_slot == 1'(s)) begin
          slot_state[s] <= SLOT_FREE;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                start;
    logic                add;
    logic                sum_clk;
    logic                info_clk;
    logic [SUM_BITS:0]   total;
    logic [SUM_BITS-1:0] cost;
    logic                saturated;
    logic                blocked;
    logic [5:0]          index;
    logic                off_grid;
    logic [8:0]          cells;

    assign start = take && alloc_slot == 1'(s);
    assign add = arrive && sum_slot == 1'(s);
    assign total = {1'b0, cost} + {{(SUM_BITS-COST_BITS+1){1'b0}}, cell_cost};

    tci_clock_gate u_sum_gate (
      .clk      (clk),
      .enable   (start || add),
      .scan_en  (scan_en),
      .gated_clk(sum_clk)
    );

    tci_clock_gate u_info_gate (
      .clk      (clk),
      .enable   (start),
      .scan_en  (scan_en),
      .gated_clk(info_clk)
    );

    // A carry out sets a sticky flag and the sum is clamped only at the slot output, which keeps the
    // 32-bit clamp off the adder path. An off-grid candidate starts saturated.
    always_ff @(posedge sum_clk) begin
      if (start) begin
        cost <= '0;
        saturated <= offer_off_grid;
        blocked <= 1'b0;
      end else begin
        cost <= total[SUM_BITS-1:0];
        saturated <= saturated || total[SUM_BITS];
        blocked <= blocked || cell_block;
      end
    end

    always_ff @(posedge info_clk) begin
      index <= offer_index;
      off_grid <= offer_off_grid;
      cells <= offer_cells;
    end

    assign slot_cost[s] = saturated ? '1 : cost;
    assign slot_blocked[s] = blocked;
    assign slot_index[s] = index;
    assign slot_off_grid[s] = off_grid;
    assign slot_cells[s] = cells;
  end

  assign result_valid = slot_state[release_slot] == SLOT_DONE;
  assign result_cost = slot_cost[release_slot];
  assign result_index = slot_index[release_slot];
  assign result_blocked = slot_blocked[release_slot];
  assign result_off_grid = slot_off_grid[release_slot];
  assign result_cells = slot_cells[release_slot];

endmodule
