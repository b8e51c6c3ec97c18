// grid patterns
localparam int PATTERN_BASE = 0;
localparam int PATTERN_INVERSE = 1;
localparam int PATTERN_HOT = 2;
localparam int PATTERN_OTHER = 3;

localparam logic [31:0] RESET_LAYER = 32'hFF000101;

typedef struct packed {
  logic [7:0][31:0] layer;
  logic [5:0]       ego_x;
  logic [5:0]       ego_y;
} weights_t;

typedef struct packed {
  logic [31:0] cost;
  logic        feasible;
  logic        blocked;
  logic        off_grid;
  logic [8:0]  cells;
  logic [15:0] banks;
} outcome_t;

function automatic logic [31:0] mix32(logic [31:0] value);
  /* verilator no_inline_task */
  logic [31:0] v;
  v = value;
  v = v ^ (v >> 16);
  v = v * 32'h7feb352d;
  v = v ^ (v >> 15);
  v = v * 32'h846ca68b;
  v = v ^ (v >> 16);
  return v;
endfunction

// occupancy is skewed low so that a few cells block
function automatic logic [15:0] base_cell(int seed, int layer, int y, int x);
  /* verilator no_inline_task */
  logic [31:0] hash;
  logic [15:0] square;
  hash = mix32({8'(seed), 5'd0, 3'(layer), 2'd0, 6'(y), 2'd0, 6'(x)} + 32'h9e3779b9);
  square = 16'(hash[7:0]) * 16'(hash[7:0]);
  return {square[15:8], hash[15:8]};
endfunction

// the hot band (rows 40 to 63) has occupancy 200 and clearance 0
function automatic logic [15:0] grid_cell(int pattern, int layer, int y, int x);
  /* verilator no_inline_task */
  case (pattern)
    PATTERN_INVERSE: return ~base_cell(0, layer, y, x);
    PATTERN_HOT:     return (y >= 40) ? {8'd200, 8'd0} : base_cell(0, layer, y, x);
    PATTERN_OTHER:   return base_cell(7, layer, y, x);
    default:         return base_cell(0, layer, y, x);
  endcase
endfunction

function automatic logic [127:0] grid_patch(int pattern, int beat);
  /* verilator no_inline_task */
  logic [127:0] data;
  int layer;
  int patch_row;
  int patch_column;
  layer = (beat >> 9) & 7;
  patch_row = (beat >> 4) & 31;
  patch_column = beat & 15;
  for (int c = 0; c < 8; c++) begin
    data[16*c +: 16] = grid_cell(pattern, layer, 2 * patch_row + (c >> 2), 4 * patch_column + (c & 3));
  end
  return data;
endfunction

function automatic int bank_of(int layer, int y, int x);
  /* verilator no_inline_task */
  int patch_bits;
  patch_bits = (((y >> 1) & 3) << 2) | ((x >> 2) & 3);
  return patch_bits ^ (layer & 7);
endfunction

function automatic logic [31:0] waypoint(int x, int y);
  /* verilator no_inline_task */
  return {16'(y), 16'(x)};
endfunction

function automatic logic [31:0] cell_cost(logic [15:0] contents, logic [31:0] word);
  /* verilator no_inline_task */
  logic [7:0] shortfall;
  shortfall = (word[23:16] > contents[7:0]) ? word[23:16] - contents[7:0] : 8'd0;
  return 32'(word[7:0]) * 32'(contents[15:8]) + 32'(word[15:8]) * 32'(shortfall) * 32'(shortfall);
endfunction

function automatic bit off_grid(logic [255:0] candidate);
  /* verilator no_inline_task */
  for (int k = 0; k < 8; k++) begin
    if (candidate[32*k +: 16] > 63 || candidate[32*k+16 +: 16] > 63) return 1'b1;
  end
  return 1'b0;
endfunction

// walk of the specification: start cell excluded, end cell included
function automatic outcome_t model_candidate(logic [255:0] candidate, weights_t weights, int pattern);
  /* verilator no_inline_task */
  outcome_t result;
  longint sum;
  int cells;
  bit blocked;
  int x0;
  int y0;
  result = '0;
  if (off_grid(candidate)) begin
    result.cost = 32'hFFFFFFFF;
    result.off_grid = 1'b1;
    return result;
  end
  sum = 0;
  cells = 0;
  blocked = 1'b0;
  x0 = weights.ego_x;
  y0 = weights.ego_y;
  for (int k = 0; k < 8; k++) begin
    int x1;
    int y1;
    int dx;
    int dy;
    int step_x;
    int step_y;
    int major;
    int minor;
    x1 = candidate[32*k +: 16];
    y1 = candidate[32*k+16 +: 16];
    dx = (x1 >= x0) ? x1 - x0 : x0 - x1;
    dy = (y1 >= y0) ? y1 - y0 : y0 - y1;
    step_x = (x1 >= x0) ? 1 : -1;
    step_y = (y1 >= y0) ? 1 : -1;
    major = (dx >= dy) ? dx : dy;
    minor = (dx >= dy) ? dy : dx;
    for (int i = 1; i <= major; i++) begin
      int moved;
      int x;
      int y;
      logic [15:0] contents;
      moved = (2 * i * minor + major) / (2 * major);
      if (dx >= dy) begin
        x = x0 + step_x * i;
        y = y0 + step_y * moved;
      end else begin
        x = x0 + step_x * moved;
        y = y0 + step_y * i;
      end
      contents = grid_cell(pattern, k, y, x);
      result.banks[bank_of(k, y, x)] = 1'b1;
      sum += longint'(cell_cost(contents, weights.layer[k]));
      if (sum > 64'hFFFFFFFF) sum = 64'hFFFFFFFF;
      if (contents[15:8] > weights.layer[k][31:24]) blocked = 1'b1;
      cells++;
    end
    x0 = x1;
    y0 = y1;
  end
  result.cost = sum[31:0];
  result.blocked = blocked;
  result.feasible = !blocked;
  result.cells = 9'(cells);
  return result;
endfunction

function automatic weights_t uniform_weights(logic [31:0] word, int ego_x, int ego_y);
  /* verilator no_inline_task */
  weights_t weights;
  for (int l = 0; l < 8; l++) weights.layer[l] = word;
  weights.ego_x = 6'(ego_x);
  weights.ego_y = 6'(ego_y);
  return weights;
endfunction

function automatic logic [63:0] make_beat(outcome_t outcome, int index, bit best, bit grid_seq, bit weight_seq,
                                          int batch);
  /* verilator no_inline_task */
  return {11'(batch), outcome.cells, weight_seq, grid_seq, best, outcome.off_grid, outcome.blocked,
          outcome.feasible, 6'(index), outcome.cost};
endfunction

function automatic string beat_text(logic [63:0] beat);
  /* verilator no_inline_task */
  return $sformatf("batch %0d cells %0d wseq %0d gseq %0d best %0d off %0d blk %0d feas %0d idx %0d cost %h",
                   beat[63:53], beat[52:44], beat[43], beat[42], beat[41], beat[40], beat[39], beat[38],
                   beat[37:32], beat[31:0]);
endfunction

function automatic weights_t reset_weights();
  /* verilator no_inline_task */
  weights_t weights;
  for (int l = 0; l < 8; l++) weights.layer[l] = RESET_LAYER;
  weights.ego_x = 6'd0;
  weights.ego_y = 6'd0;
  return weights;
endfunction

// random fields on every layer, with most occupancy limits kept high so that some candidates stay feasible
function automatic weights_t random_weights(int ego_x, int ego_y);
  /* verilator no_inline_task */
  weights_t weights;
  for (int l = 0; l < 8; l++) begin
    weights.layer[l] = $urandom;
    if ($urandom_range(3) != 0) weights.layer[l][31:24] = 8'(180 + $urandom_range(75));
  end
  weights.ego_x = 6'(ego_x);
  weights.ego_y = 6'(ego_y);
  return weights;
endfunction

function automatic weights_t make_weights(logic [7:0] occupancy_weight, logic [7:0] clearance_weight,
                                          logic [7:0] safe_distance, logic [7:0] occupancy_limit, int ego_x,
                                          int ego_y);
  /* verilator no_inline_task */
  weights_t weights;
  for (int l = 0; l < 8; l++) begin
    weights.layer[l] = {occupancy_limit, safe_distance + 8'(2 * l), clearance_weight, occupancy_weight + 8'(l)};
  end
  weights.ego_x = 6'(ego_x);
  weights.ego_y = 6'(ego_y);
  return weights;
endfunction

function automatic int clamp(int value);
  /* verilator no_inline_task */
  return (value < 0) ? 0 : (value > 63) ? 63 : value;
endfunction

// waypoints wander from the ego cell, with an empty segment now and then
function automatic logic [255:0] random_candidate(int ego_x, int ego_y, int reach);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  int x;
  int y;
  x = ego_x;
  y = ego_y;
  for (int k = 0; k < 8; k++) begin
    if ($urandom_range(9) != 0) begin
      x = clamp(x + $urandom_range(2 * reach) - reach);
      y = clamp(y + $urandom_range(2 * reach) - reach);
    end
    candidate[32*k +: 32] = waypoint(x, y);
  end
  return candidate;
endfunction

// one batch and what it must give
class Batch;
  string       name;
  logic [255:0] candidate [64];
  int          pattern;
  bit          grid_seq;
  int          options;
  weights_t    weights [2];
  bit          weight_seq [2];
  outcome_t    outcome [2][64];
  int          best [2];
  int          chosen;
  bit          seen [64];
  int          count;
  longint      result_cycle [64];
  longint      best_cycle;

  function new(string name);
    this.name = name;
    pattern = PATTERN_BASE;
    grid_seq = 1'b1;
    options = 0;
    chosen = -1;
    count = 0;
    best_cycle = 0;
    foreach (candidate[i]) candidate[i] = '0;
    foreach (seen[i]) seen[i] = 1'b0;
    foreach (result_cycle[i]) result_cycle[i] = 0;
  endfunction

  function void on_grid(int pattern, bit grid_seq);
    this.pattern = pattern;
    this.grid_seq = grid_seq;
  endfunction

  function void allow(weights_t weights, bit weight_seq);
    this.weights[options] = weights;
    this.weight_seq[options] = weight_seq;
    options++;
  endfunction

  function void compute();
    for (int a = 0; a < options; a++) begin
      best[a] = -1;
      for (int i = 0; i < 64; i++) begin
        outcome[a][i] = model_candidate(candidate[i], weights[a], pattern);
        if (outcome[a][i].feasible && (best[a] < 0 || outcome[a][i].cost < outcome[a][best[a]].cost)) best[a] = i;
      end
    end
  endfunction

  function void fill_random(int ego_x, int ego_y, int reach);
    foreach (candidate[i]) candidate[i] = random_candidate(ego_x, ego_y, reach);
  endfunction

  function void copy(Batch other);
    candidate = other.candidate;
  endfunction

  function void load(logic [255:0] candidates [64]);
    foreach (candidates[i]) candidate[i] = candidates[i];
  endfunction

  function logic [127:0] beat(int number);
    return (number % 2 == 0) ? candidate[(number / 2) % 64][127:0] : candidate[(number / 2) % 64][255:128];
  endfunction

  function logic [63:0] expected(int index, int batch);
    return make_beat(outcome[chosen][index], index, 1'b0, grid_seq, weight_seq[chosen], batch);
  endfunction

  function logic [63:0] expected_best(int batch);
    outcome_t none;
    if (best[chosen] < 0) begin
      none = '0;
      none.cost = 32'hFFFFFFFF;
      return make_beat(none, 0, 1'b1, grid_seq, weight_seq[chosen], batch);
    end
    return make_beat(outcome[chosen][best[chosen]], best[chosen], 1'b1, grid_seq, weight_seq[chosen], batch);
  endfunction

  function int cells(int index);
    return outcome[0][index].cells;
  endfunction

  function logic [15:0] banks();
    logic [15:0] visited;
    visited = '0;
    for (int i = 0; i < 64; i++) visited |= outcome[0][i].banks;
    return visited;
  endfunction
endclass
