module lane_miter
  import tci_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          rst_n,
  input  logic                          scan_en,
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
  input  logic                          grant,
  input  logic [COST_BITS-1:0]          cell_cost,
  input  logic                          cell_block,
  input  logic                          result_taken
);

  typedef struct packed {
    logic                 want;
    logic                 head_valid;
    logic [BANKS-1:0]     head_select;
    logic [3:0]           head_bank;
    logic [ADDR_BITS-1:0] head_addr;
    logic [CELL_BITS-1:0] head_cell;
    logic                 fill;
    logic                 result_valid;
    logic [SUM_BITS-1:0]  result_cost;
    logic [5:0]           result_index;
    logic                 result_blocked;
    logic                 result_off_grid;
    logic [8:0]           result_cells;
  } lane_outputs_t;

  logic          clk;
  logic          first_step;
  lane_outputs_t release_out;
  lane_outputs_t grade_out;

  formal_clock u_clock (
    .clk(clk),
    .first_step(first_step)
  );

  // The lane of release 1.2 and the lane of this tree, on the same inputs
  tci_lane_release #(.LANE(LANE)) u_release (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .want(release_out.want), .take(take),
    .offer_start_x(offer_start_x), .offer_start_y(offer_start_y), .offer_length(offer_length),
    .offer_minor(offer_minor), .offer_x_major(offer_x_major), .offer_x_negative(offer_x_negative),
    .offer_y_negative(offer_y_negative), .offer_mask(offer_mask), .offer_cells(offer_cells),
    .offer_off_grid(offer_off_grid), .offer_index(offer_index), .head_valid(release_out.head_valid),
    .head_select(release_out.head_select), .head_bank(release_out.head_bank), .head_addr(release_out.head_addr),
    .head_cell(release_out.head_cell), .grant(grant), .fill(release_out.fill), .cell_cost(cell_cost),
    .cell_block(cell_block), .result_valid(release_out.result_valid), .result_cost(release_out.result_cost),
    .result_index(release_out.result_index), .result_blocked(release_out.result_blocked),
    .result_off_grid(release_out.result_off_grid), .result_cells(release_out.result_cells),
    .result_taken(result_taken)
  );

  tci_lane #(.LANE(LANE)) u_grade (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .want(grade_out.want), .take(take),
    .offer_start_x(offer_start_x), .offer_start_y(offer_start_y), .offer_length(offer_length),
    .offer_minor(offer_minor), .offer_x_major(offer_x_major), .offer_x_negative(offer_x_negative),
    .offer_y_negative(offer_y_negative), .offer_mask(offer_mask), .offer_cells(offer_cells),
    .offer_off_grid(offer_off_grid), .offer_index(offer_index), .head_valid(grade_out.head_valid),
    .head_select(grade_out.head_select), .head_bank(grade_out.head_bank), .head_addr(grade_out.head_addr),
    .head_cell(grade_out.head_cell), .grant(grant), .fill(grade_out.fill), .cell_cost(cell_cost),
    .cell_block(cell_block), .result_valid(grade_out.result_valid), .result_cost(grade_out.result_cost),
    .result_index(grade_out.result_index), .result_blocked(grade_out.result_blocked),
    .result_off_grid(grade_out.result_off_grid), .result_cells(grade_out.result_cells),
    .result_taken(result_taken)
  );

  // every register and clock-gate latch of one copy against the other
  function automatic logic registers_equal();
    return u_grade.start_x == u_release.start_x && u_grade.start_y == u_release.start_y &&
           u_grade.length == u_release.length && u_grade.minor == u_release.minor &&
           u_grade.x_major == u_release.x_major && u_grade.x_negative == u_release.x_negative &&
           u_grade.y_negative == u_release.y_negative && u_grade.pending == u_release.pending &&
           u_grade.active == u_release.active && u_grade.step_x == u_release.step_x &&
           u_grade.step_y == u_release.step_y && u_grade.error == u_release.error &&
           u_grade.remaining == u_release.remaining && u_grade.step_length == u_release.step_length &&
           u_grade.step_minor == u_release.step_minor && u_grade.step_x_major == u_release.step_x_major &&
           u_grade.step_x_negative == u_release.step_x_negative &&
           u_grade.step_y_negative == u_release.step_y_negative && u_grade.step_layer == u_release.step_layer &&
           u_grade.step_last == u_release.step_last && u_grade.head_valid == u_release.head_valid &&
           u_grade.next_valid == u_release.next_valid && u_grade.next_select == u_release.next_select &&
           u_grade.next_bank == u_release.next_bank && u_grade.next_addr == u_release.next_addr &&
           u_grade.next_cell == u_release.next_cell && u_grade.next_last == u_release.next_last &&
           u_grade.head_select == u_release.head_select && u_grade.head_bank == u_release.head_bank &&
           u_grade.head_addr == u_release.head_addr && u_grade.head_cell == u_release.head_cell &&
           u_grade.head_last == u_release.head_last && u_grade.tag_valid == u_release.tag_valid &&
           u_grade.tag_last == u_release.tag_last && u_grade.slot_state == u_release.slot_state &&
           u_grade.alloc_slot == u_release.alloc_slot && u_grade.release_slot == u_release.release_slot &&
           u_grade.g_slot[0].cost == u_release.g_slot[0].cost &&
           u_grade.g_slot[0].saturated == u_release.g_slot[0].saturated &&
           u_grade.g_slot[0].blocked == u_release.g_slot[0].blocked &&
           u_grade.g_slot[0].index == u_release.g_slot[0].index &&
           u_grade.g_slot[0].off_grid == u_release.g_slot[0].off_grid &&
           u_grade.g_slot[0].cells == u_release.g_slot[0].cells &&
           u_grade.g_slot[1].cost == u_release.g_slot[1].cost &&
           u_grade.g_slot[1].saturated == u_release.g_slot[1].saturated &&
           u_grade.g_slot[1].blocked == u_release.g_slot[1].blocked &&
           u_grade.g_slot[1].index == u_release.g_slot[1].index &&
           u_grade.g_slot[1].off_grid == u_release.g_slot[1].off_grid &&
           u_grade.g_slot[1].cells == u_release.g_slot[1].cells &&
           u_grade.u_candidate_gate.u_icg.enable_latched == u_release.u_candidate_gate.u_icg.enable_latched &&
           u_grade.g_slot[0].u_sum_gate.u_icg.enable_latched == u_release.g_slot[0].u_sum_gate.u_icg.enable_latched &&
           u_grade.g_slot[0].u_info_gate.u_icg.enable_latched == u_release.g_slot[0].u_info_gate.u_icg.enable_latched &&
           u_grade.g_slot[1].u_sum_gate.u_icg.enable_latched == u_release.g_slot[1].u_sum_gate.u_icg.enable_latched &&
           u_grade.g_slot[1].u_info_gate.u_icg.enable_latched == u_release.g_slot[1].u_info_gate.u_icg.enable_latched;
  endfunction

  // Both copies power up alike, in any state, and are reset in the first cycle.
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (registers_equal());
    end
  end

  always_comb begin
    outputs_equal: assert (grade_out == release_out);
    registers_agree: assert (registers_equal());
  end

endmodule
