function automatic logic [255:0] same_point(int x, int y);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  for (int k = 0; k < 8; k++) candidate[32*k +: 32] = waypoint(x, y);
  return candidate;
endfunction

function automatic logic [255:0] from_points(int points [16]);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  for (int k = 0; k < 8; k++) candidate[32*k +: 32] = {16'(points[2*k+1]), 16'(points[2*k])};
  return candidate;
endfunction

// a walk along row 40 from (0, 40) with the given number of cells
function automatic logic [255:0] row_walk(int cells);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  int x;
  int remaining;
  x = 0;
  remaining = cells;
  for (int k = 0; k < 8; k++) begin
    if (remaining >= 63) begin
      x = (x == 0) ? 63 : 0;
      remaining -= 63;
    end else if (remaining > 0) begin
      x = (x == 0) ? remaining : 63 - remaining;
      remaining = 0;
    end
    candidate[32*k +: 32] = waypoint(x, 40);
  end
  return candidate;
endfunction

// a candidate that stays in the hot band and leaves the ego cell
function automatic logic [255:0] hot_candidate(int ego_x, int ego_y);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  candidate[31:0] = waypoint(clamp(ego_x + 1 + $urandom_range(20)), 40 + $urandom_range(23));
  for (int k = 1; k < 8; k++) candidate[32*k +: 32] = waypoint($urandom_range(63), 40 + $urandom_range(23));
  return candidate;
endfunction

// segment k alone, from the ego cell to (x, y)
function automatic logic [255:0] one_segment(int segment, int ego_x, int ego_y, int x, int y);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  for (int k = 0; k < 8; k++) candidate[32*k +: 32] = (k < segment) ? waypoint(ego_x, ego_y) : waypoint(x, y);
  return candidate;
endfunction

// an on-grid candidate with one coordinate bit from 6 to 15 set, 160 cases
function automatic logic [255:0] one_bit_off(int number, int ego_x, int ego_y);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  candidate = random_candidate(ego_x, ego_y, 20);
  candidate[16 * (number / 10) + 6 + number % 10] = 1'b1;
  return candidate;
endfunction

// a bank that the batch used holds one full-latency sample, any other reads 0
task automatic check_latency(logic [15:0] used, string note);
  logic [31:0] data;
  for (int b = 0; b < 16; b++) begin
    axi_read(REG_LATENCY + 12'(4 * b), data);
    if (data !== (used[b] ? 32'h100 | 32'(LATENCY_CYCLES) : 32'h0)) begin
      fail($sformatf("LATENCY[%0d] = %h %s, bank %s", b, data, note, used[b] ? "used" : "not used"));
    end
  end
endtask

task automatic read_status_full(int full, bit valid, bit grid_sequence, string note);
  expect_register(REG_STATUS, status_value(valid, grid_sequence, committed_seq, 1'b0, 1'b0, full), note);
endtask

task automatic test_workload();
  logic [255:0] work [64];
  int ego_x;
  int ego_y;
  weights_t weights;
  int delta [16];
  int latency [16];
  int first;
  longint best [6];
  longint interval;
  longint batch_cycles;
  logic [31:0] grants [6];
  logic [31:0] counted [6];
  logic [31:0] data;
  int port_spread;
  int register_spread;
  int latency_max;
  int latency_min;
  Batch batch;
  watchdog_cycles = 90000;
  load_cases("workload", work, ego_x, ego_y);
  load_grid(PATTERN_BASE);

  // one batch per bank, the single cell on layer 3
  for (int b = 0; b < 16; b++) begin
    int target;
    int x;
    int y;
    target = b ^ 3;
    y = 2 * (8 + (target >> 2));
    x = 4 * (4 + (target & 3)) + 1;
    if (bank_of(3, y, x) != b) fail($sformatf("probe for bank %0d lands in bank %0d", b, bank_of(3, y, x)));
    weights = make_weights(2, 3, 24, 250, x - 1, y);
    stage_and_commit(weights);
    batch = new($sformatf("bank %0d", b));
    for (int i = 0; i < 63; i++) batch.candidate[i] = same_point(x - 1, y);
    batch.candidate[63] = same_point(x, y);
    for (int k = 0; k < 3; k++) batch.candidate[63][32*k +: 32] = waypoint(x - 1, y);
    void'(prepared(batch));
    run_batch(batch);
    delta[b] = int'(batch.result_cycle[63] - batch.result_cycle[62]);
    for (int j = 0; j < 16; j++) begin
      axi_read(REG_LATENCY + 12'(4 * j), data);
      if (data[31:9] != 0 || data[7:5] != 0) fail($sformatf("LATENCY[%0d] unused bits set: %h", j, data));
      if (j <= b && !data[8]) fail($sformatf("LATENCY[%0d] not measured after the bank %0d batch", j, b));
      if (j > b && data != 0) fail($sformatf("LATENCY[%0d] = %h before any grant to bank %0d", j, data, j));
      if (j == b) latency[b] = data[4:0];
    end
  end

  // sustained workload
  weights = make_weights(2, 3, 24, 250, ego_x, ego_y);
  stage_and_commit(weights);
  first = batches_done;
  fork
    begin
      for (int n = 0; n < 6; n++) begin
        Batch work_batch;
        work_batch = new($sformatf("workload %0d", n));
        work_batch.load(work);
        void'(prepared(work_batch));
        if (n == 0) check_workload(work_batch, "workload");
        cand_send(work_batch);
      end
    end
  join_none
  for (int n = 0; n < 6; n++) begin
    wait_batches(first + n + 1);
    axi_read(REG_BATCH_GRANTS, grants[n]);
    axi_read(REG_BATCH_CYCLES, counted[n]);
    best[n] = finished[first + n].best_cycle;
  end
  batch_cycles = 0;
  for (int n = 0; n < 6; n++) begin
    if (grants[n] != 4096) fail($sformatf("workload %0d: BATCH_GRANTS %0d, expected 4096", n, grants[n]));
    if (n > 0) begin
      interval = best[n] - best[n - 1];
      $display("workload %0d: %0d cycles between best beats, BATCH_CYCLES %0d", n, interval, counted[n]);
      if (counted[n] > interval) fail($sformatf("workload %0d: BATCH_CYCLES above the measured interval", n));
      if (n >= 2 && interval > batch_cycles) batch_cycles = interval;
    end
  end

  // latency registers again after contention
  for (int j = 0; j < 16; j++) begin
    axi_read(REG_LATENCY + 12'(4 * j), data);
    if (!data[8] || data[4:0] != latency[j]) fail($sformatf("LATENCY[%0d] = %h after the workload", j, data));
  end
  port_spread = 0;
  latency_max = 0;
  latency_min = 31;
  for (int b = 0; b < 16; b++) begin
    $display("bank %2d: result delay %0d cycles after the empty candidate, port latency %0d, LATENCY %0d", b, delta[b],
             delta[b] - PROBE_EXTRA_CYCLES, latency[b]);
    if (delta[b] - PROBE_EXTRA_CYCLES != latency[b]) begin
      fail($sformatf("bank %0d: port latency %0d, LATENCY %0d", b, delta[b] - PROBE_EXTRA_CYCLES, latency[b]));
    end
    if (delta[b] - delta[0] > port_spread) port_spread = delta[b] - delta[0];
    if (delta[0] - delta[b] > port_spread) port_spread = delta[0] - delta[b];
    if (latency[b] > latency_max) latency_max = latency[b];
    if (latency[b] < latency_min) latency_min = latency[b];
  end
  register_spread = latency_max - latency_min;
  if (port_spread != 0) fail($sformatf("result delay differs between banks by %0d cycles", port_spread));
  if (register_spread != 0) fail($sformatf("LATENCY differs between banks by %0d cycles", register_spread));
  if (latency_max > 12) fail($sformatf("LATENCY %0d is above 12", latency_max));
  if (latency_max != LATENCY_CYCLES || latency_min != LATENCY_CYCLES) begin
    fail($sformatf("LATENCY %0d to %0d, the grant-to-cost pipeline gives %0d", latency_min, latency_max,
                   LATENCY_CYCLES));
  end
  $display("FIGURE batch_cycles %0d", batch_cycles);
  $display("FIGURE lanes 8");
  $display("FIGURE bank_latency_max %0d", latency_max);
  $display("FIGURE bank_latency_spread %0d", (port_spread > register_spread) ? port_spread : register_spread);
endtask

task automatic test_identical();
  logic [255:0] same [64];
  int ego_x;
  int ego_y;
  int first;
  longint interval;
  longint longest;
  logic [31:0] grants;
  Batch solo;
  Batch pair;
  longint sent;
  longint solo_time;
  longint pair_time;
  watchdog_cycles = 60000;
  load_cases("identical", same, ego_x, ego_y);
  for (int i = 1; i < 64; i++) if (same[i] != same[0]) fail($sformatf("identical case %0d differs", i));
  stage_and_commit(make_weights(2, 3, 24, 250, ego_x, ego_y));
  load_grid(PATTERN_BASE);
  first = batches_done;
  fork
    begin
      for (int n = 0; n < 3; n++) begin
        Batch same_batch;
        same_batch = new($sformatf("identical %0d", n));
        same_batch.load(same);
        void'(prepared(same_batch));
        if (n == 0) check_workload(same_batch, "identical");
        cand_send(same_batch);
      end
    end
  join_none
  longest = 0;
  for (int n = 0; n < 3; n++) begin
    wait_batches(first + n + 1);
    axi_read(REG_BATCH_GRANTS, grants);
    if (grants != 4096) fail($sformatf("identical %0d: BATCH_GRANTS %0d, expected 4096", n, grants));
    if (n > 0) begin
      interval = finished[first + n].best_cycle - finished[first + n - 1].best_cycle;
      $display("identical %0d: %0d cycles between best beats", n, interval);
      if (interval > longest) longest = interval;
    end
  end
  $display("FIGURE identical_batch_cycles %0d", longest);

  // Two lanes on one 63-cell row share every bank. Each pointer moves past the lane it granted, so the lanes
  // alternate and neither runs ahead, and the pair ends about 63 cycles after one lane alone.
  stage_and_commit(make_weights(2, 3, 24, 250, 0, 8));
  solo = new("one lane on row 8");
  for (int i = 0; i < 64; i++) solo.candidate[i] = same_point(0, 8);
  solo.candidate[0] = same_point(63, 8);
  pair = new("two lanes on row 8");
  pair.copy(solo);
  pair.candidate[1] = same_point(63, 8);
  cand_send(prepared(solo));
  sent = cycle;
  wait_batches(first + 4);
  solo_time = solo.result_cycle[0] - sent;
  cand_send(prepared(pair));
  sent = cycle;
  wait_batches(first + 5);
  pair_time = ((pair.result_cycle[0] > pair.result_cycle[1]) ? pair.result_cycle[0] : pair.result_cycle[1]) - sent;
  $display("row 8: one lane %0d cycles, two lanes %0d cycles", solo_time, pair_time);
  if (pair_time - solo_time < 32) fail("two lanes on one path did not share the banks in turn");
endtask

task automatic test_grids();
  weights_t weights;
  Batch first;
  Batch second;
  Batch third;
  Batch fourth;
  Batch previous;
  watchdog_cycles = 60000;
  weights = make_weights(1, 2, 200, 240, 20, 20);
  stage_and_commit(weights);
  load_grid(PATTERN_BASE);
  expect_register(REG_STATUS, status_value(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 0), "STATUS after the first grid");
  first = random_batch("first grid", 30);
  run_batch(first);

  // every bit of the second grid is the inverse of the first
  load_grid(PATTERN_INVERSE);
  expect_register(REG_STATUS, status_value(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 0), "STATUS after the second grid");
  second = new("second grid");
  second.copy(first);
  run_batch(prepared(second));
  third = random_batch("second grid, other candidates", 30);
  run_batch(third);
  load_grid(PATTERN_BASE);
  fourth = new("first grid again");
  fourth.copy(third);
  run_batch(prepared(fourth));

  // a new random set for every batch, committed while the previous batch runs
  weights = random_weights(32, 32);
  stage_and_commit(weights);
  previous = random_batch("random weights 0", 30);
  cand_send(previous);
  for (int n = 1; n < 6; n++) begin
    wait_results(previous, 1);
    weights = random_weights($urandom_range(63), $urandom_range(63));
    stage_and_commit(weights);
    if (previous.best_cycle != 0) fail($sformatf("random weights %0d ended before the next commit", n - 1));
    previous = random_batch($sformatf("random weights %0d", n), 30);
    cand_send(previous);
  end
  wait_batches(batches_done + pending.size());
endtask

task automatic test_edge();
  Batch batch;
  weights_t weights;
  watchdog_cycles = 60000;
  load_grid(PATTERN_HOT);

  // ego fields keep six bits
  axi_write(REG_EGO, 32'h0000_4646);
  expect_register(REG_EGO, 32'h0000_0606, "EGO after writing x = y = 70");
  weights = make_weights(3, 2, 30, 250, 6, 6);
  weights.layer[2][31:24] = 8'd100;
  for (int l = 0; l < 8; l++) axi_write(REG_LAYER + 12'(4 * l), weights.layer[l]);
  staged = weights;
  commit();

  batch = new("edge cases");
  batch.candidate[0] = same_point(6, 6);
  batch.candidate[1] = from_points('{6, 6, 6, 6, 6, 6, 10, 12, 20, 12, 20, 30, 5, 35, 0, 39});
  batch.candidate[2] = from_points('{12, 6, 12, 14, 20, 20, 20, 20, 20, 20, 25, 10, 30, 3, 35, 3});
  batch.candidate[3] = from_points('{10, 10, 3, 20, 30, 25, 35, 30, 35, 30, 35, 30, 35, 30, 35, 30});
  batch.candidate[4] = from_points('{64, 10, 3, 20, 30, 25, 35, 30, 35, 30, 35, 30, 35, 30, 35, 30});
  batch.candidate[5] = from_points('{10, 10, 3, 20, 30, 25, 35, 30, 35, 30, 35, 30, 35, 30, 35, 65535});
  batch.candidate[6] = from_points('{10, 10, 3, 20, 30, 25, 32768, 30, 35, 30, 35, 30, 35, 30, 35, 30});
  batch.candidate[7] = from_points('{10, 10, 3, 20, 30, 25, 35, 30, 35, 30, 35, 64, 35, 30, 35, 30});
  batch.candidate[8] = from_points('{0, 0, 63, 0, 63, 63, 0, 63, 0, 0, 63, 63, 0, 39, 63, 63});
  batch.candidate[9] = from_points('{10, 10, 65535, 20, 30, 25, 35, 30, 35, 30, 35, 30, 35, 30, 35, 30});
  batch.candidate[10] = from_points('{64, 64, 100, 200, 65535, 65535, 64, 0, 0, 64, 32768, 32768, 64, 64, 64, 64});
  batch.candidate[11] = from_points('{10, 7, 6, 9, 4, 17, 9, 19, 1, 16, 3, 8, 11, 4, 12, 12});
  batch.candidate[12] = from_points('{7, 8, 4, 9, 3, 6, 10, 5, 20, 10, 10, 15, 0, 10, 63, 0});
  for (int i = 13; i < 64; i++) batch.candidate[i] = random_candidate(6, 6, 25);
  run_batch(prepared(batch));

  // saturation: every hot cell costs 16,632,375, so 258 cells stay below 2^32 and 259 do not
  stage_and_commit(uniform_weights(32'hFFFFFFFF, 0, 40));
  batch = new("saturation");
  batch.candidate[0] = row_walk(258);
  batch.candidate[1] = row_walk(259);
  batch.candidate[2] = row_walk(504);
  batch.candidate[3] = row_walk(64);
  batch.candidate[4] = row_walk(300);
  batch.candidate[5] = row_walk(12);
  for (int i = 6; i < 64; i++) batch.candidate[i] = hot_candidate(0, 40);
  batch.candidate[20] = row_walk(12);
  batch.candidate[33] = row_walk(11);
  batch.candidate[47] = row_walk(11);
  run_batch(prepared(batch));

  // no cell is below an occupancy limit of 0 in the hot band
  stage_and_commit(uniform_weights(32'h00FFFFFF, 0, 40));
  batch = new("none feasible");
  for (int i = 0; i < 64; i++) batch.candidate[i] = hot_candidate(0, 40);
  batch.candidate[7] = from_points('{1, 40, 2, 40, 3, 64, 4, 40, 5, 40, 6, 40, 7, 40, 8, 40});
  batch.candidate[30] = same_point(65535, 40);
  run_batch(prepared(batch));

  // every coordinate bit from 6 to 15 alone puts a candidate off the grid
  stage_and_commit(make_weights(3, 2, 30, 250, 20, 20));
  for (int n = 0; n < 3; n++) begin
    batch = new($sformatf("off-grid bit %0d", n));
    for (int i = 0; i < 64; i++) begin
      batch.candidate[i] = (64 * n + i < 160) ? one_bit_off(64 * n + i, 20, 20) : random_candidate(20, 20, 20);
    end
    run_batch(prepared(batch));
  end

  // one segment alone, on each layer in turn, so that every lane takes such candidates
  for (int k = 0; k < 8; k++) begin
    batch = new($sformatf("segment %0d alone", k));
    for (int i = 0; i < 64; i++) batch.candidate[i] = one_segment(k, 20, 20, $urandom_range(63), $urandom_range(63));
    run_batch(prepared(batch));
  end
endtask

task automatic test_framing();
  weights_t weights;
  Batch first_batch;
  Batch second_batch;
  Batch third_batch;
  Batch batch;
  int accepted;
  int target;
  watchdog_cycles = 80000;
  weights = make_weights(2, 3, 24, 250, 20, 20);
  stage_and_commit(weights);

  // grid_last on beat 1999 ends the frame
  fork
    grid_send(PATTERN_INVERSE, 2000, 1999);
    begin
      while (grid_sent < 500) tick();
      expect_register(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 0), "STATUS during a grid frame");
    end
  join
  ticks(4);
  expect_register(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 0), "STATUS after an early grid_last");
  expect_register(REG_ERROR, 32'h1, "ERROR after an early grid_last");

  // grid_last on beat 0 from idle: a frame of one beat
  axi_write(REG_ERROR, 32'h1);
  expect_register(REG_ERROR, 32'h0, "ERROR cleared before a one-beat frame");
  grid_send(PATTERN_INVERSE, 1, 0);
  ticks(4);
  expect_register(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 0), "STATUS after a one-beat frame");
  expect_register(REG_ERROR, 32'h1, "ERROR after a one-beat frame");

  // two full buffers wait for a valid grid, a third batch is held off
  first_batch = random_batch_on("waiting one", 20, PATTERN_BASE, 1'b1, committed, committed_seq);
  second_batch = random_batch_on("waiting two", 20, PATTERN_BASE, 1'b1, committed, committed_seq);
  third_batch = random_batch_on("held off", 20, PATTERN_BASE, 1'b1, committed, committed_seq);
  target = batches_done + 3;
  cand_send(first_batch);
  ticks(10);
  read_status_full(1, 1'b0, 1'b0, "STATUS with one full buffer");
  cand_send(second_batch);
  ticks(10);
  read_status_full(2, 1'b0, 1'b0, "STATUS with two full buffers");
  accepted = cand_accepted;
  fork
    cand_send(third_batch);
  join_none
  ticks(60);
  if (cand_accepted != accepted) fail("candidate beat accepted while both buffers are full");
  if (results_accepted != 0) fail("a batch ran without a valid grid");

  // the beat after the early grid_last is beat 0
  load_grid(PATTERN_BASE);
  wait_batches(target);
  expect_register(REG_ERROR, 32'h1, "ERROR stays set");
  axi_write(REG_ERROR, 32'h1, 4'b1110);
  expect_register(REG_ERROR, 32'h1, "ERROR after a write without byte 0");
  axi_write(REG_ERROR, 32'h2);
  expect_register(REG_ERROR, 32'h1, "ERROR after clearing bit 1");
  axi_write(REG_ERROR, 32'h1);
  expect_register(REG_ERROR, 32'h0, "ERROR after clearing bit 0");

  // a partial load restarted from beat 0: beat 4095 comes without grid_last
  grid_send(PATTERN_INVERSE, 2000, -1);
  grid_send(PATTERN_INVERSE);
  ticks(4);
  expect_register(REG_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 0), "STATUS after a dropped frame");
  expect_register(REG_ERROR, 32'h1, "ERROR after beat 4095 without grid_last");
  batch = random_batch_on("after the drop", 20, PATTERN_BASE, 1'b0, committed, committed_seq);
  cand_send(batch);
  load_grid(PATTERN_BASE);
  wait_batches(target + 1);

  // cand_last early, then a correct batch
  batch = random_batch("discarded", 20);
  cand_send(batch, 61, 60, 1'b0);
  ticks(4);
  expect_register(REG_ERROR, 32'h3, "ERROR after an early cand_last");
  axi_write(REG_ERROR, 32'h2);
  expect_register(REG_ERROR, 32'h1, "ERROR after clearing bit 1");
  axi_write(REG_ERROR, 32'h1);
  run_batch(random_batch("after an early cand_last", 20));

  // cand_last missing on beat 127: dropped up to the next cand_last
  cand_send(batch, 128, -1, 1'b0);
  cand_send(batch, 3, 2, 1'b0);
  ticks(4);
  expect_register(REG_ERROR, 32'h2, "ERROR after a missing cand_last");
  run_batch(random_batch("after a missing cand_last", 20));
  expect_register(REG_BATCH_COUNT, 32'(batches_done), "BATCH_COUNT");
endtask

task automatic test_order();
  weights_t first_set;
  weights_t second_set;
  weights_t third_set;
  Batch before_commit;
  Batch after_grid;
  Batch after_second_grid;
  int start;
  int sent;
  watchdog_cycles = 80000;
  first_set = make_weights(2, 3, 24, 250, 30, 30);
  second_set = make_weights(5, 1, 40, 245, 20, 40);
  third_set = make_weights(9, 9, 9, 200, 10, 10);
  load_grid(PATTERN_BASE);
  sent = grid_sent;

  // no commit yet: the reset weights
  before_commit = random_batch_on("reset weights", 40, PATTERN_BASE, 1'b1, reset_weights(), 1'b0);
  after_grid = random_batch_on("after a waiting grid", 40, PATTERN_INVERSE, 1'b0, first_set, 1'b1);
  after_second_grid = random_batch_on("after a second grid", 40, PATTERN_BASE, 1'b1, second_set, 1'b0);
  start = batches_done;
  cand_send(before_commit);
  wait_results(before_commit, 1);
  cand_send(after_grid);

  // grids back to back with grid_valid held high
  grid_send(PATTERN_INVERSE, 4096, 4095, 1'b0);
  grid_send(PATTERN_BASE, 4096, 4095, 1'b0);

  // a commit while the batch runs takes effect at the next one
  stage_and_commit(first_set);
  if (before_commit.best_cycle != 0) fail("first batch ended before the commit, so the case was not tested");
  wait_batches(start + 1);
  ticks(2);
  if (grid_accepted == 0 || last_grid_cycle <= before_commit.best_cycle) fail("no grid beat taken at the batch end");
  cand_send(after_second_grid);

  // staging writes across the start of the next batch
  while (grid_sent < sent + 4080) tick();
  stage(second_set);
  wait_results(after_grid, 1);
  commit();
  if (after_grid.best_cycle != 0) fail("second batch ended before the commit, so the case was not tested");
  stage(third_set);
  wait_batches(start + 3, 60000);
  if (grid_sent != sent + 8192) fail($sformatf("%0d grid beats sent, expected 8192", grid_sent - sent));
  grid_pattern = PATTERN_BASE;
  grid_seq = 1'b1;
  expect_register(REG_STATUS, status_value(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 0), "STATUS at the end");
  expect_register(REG_BATCH_COUNT, 32'd3, "BATCH_COUNT");
endtask

task automatic test_stall();
  weights_t weights;
  Batch batch;
  Batch second;
  Batch third;
  int start;
  int base;
  longint first_beat;
  longint last_beat;
  watchdog_cycles = 80000;
  weights = make_weights(2, 3, 24, 250, 25, 25);
  stage_and_commit(weights);
  load_grid(PATTERN_BASE);

  // nothing taken for a long stretch
  ready_mode = READY_LOW;
  batch = random_batch("held", 15);
  start = batches_done;
  cand_send(batch);
  ticks(1500);
  if (results_accepted != 0) fail("result accepted while res_ready is low");
  if (!res_valid) fail("no result waiting after 1500 cycles");
  expect_register(REG_STATUS, status_value(1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1), "STATUS while results wait");
  ready_mode = READY_HIGH;
  wait_batches(start + 1);

  // random backpressure, then long random stretches, back to back
  fork
    begin
      for (int n = 0; n < 4; n++) begin
        Batch stalled;
        stalled = random_batch($sformatf("stalled %0d", n), 15);
        cand_send(stalled);
      end
    end
  join_none
  ready_mode = READY_RANDOM;
  ready_percent = 30;
  wait_batches(start + 3, 60000);
  ready_mode = READY_STRETCH;
  wait_batches(start + 5, 60000);
  ready_mode = READY_HIGH;

  // three batches back to back while the first is held by res_ready
  ready_mode = READY_LOW;
  batch = random_batch("held in a buffer", 15);
  second = random_batch("second buffer", 15);
  third = random_batch("behind two full buffers", 15);
  start = batches_done;
  base = cand_accepted;
  cand_queue(batch);
  cand_queue(second);
  cand_queue(third);
  while (cand_accepted < base + 129) tick();
  first_beat = cand_cycle;
  while (cand_accepted < base + 256) tick();
  last_beat = cand_cycle;
  if (last_beat - first_beat != 127) begin
    fail($sformatf("second batch took %0d cycles with a free buffer", last_beat - first_beat + 1));
  end

  // the cycle after the last beat, then both buffers full
  if (cand_ready) fail("cand_ready high in the cycle after a last beat");
  tick();
  if (cand_accepted == base + 256 && (!cand_valid || cand_data !== third.beat(0))) begin
    fail("third batch not offered right after the second");
  end
  for (int n = 0; n < 400; n++) begin
    if (cand_ready) begin
      fail($sformatf("cand_ready high %0d cycles after the last beat with both buffers full", n + 2));
      break;
    end
    tick();
  end
  expect_register(REG_STATUS, status_value(1'b1, grid_seq, committed_seq, 1'b1, 1'b0, 2),
                  "STATUS with both buffers full");
  if (cand_accepted != base + 256) fail("candidate beat accepted while both buffers are full");
  if (batch.count != 0 || batch.best_cycle != 0) fail("held batch gave results, so the case was not tested");

  // the freed buffer opens the port two cycles after the best beat
  ready_mode = READY_HIGH;
  while (cand_accepted == base + 256) tick();
  if (cand_cycle != batch.best_cycle + 2) begin
    fail($sformatf("third batch's first beat taken %0d cycles after the best beat, expected 2",
                   cand_cycle - batch.best_cycle));
  end
  wait_batches(start + 3);
endtask

task automatic test_axi();
  logic [31:0] data;
  logic [31:0] old_value;
  logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h050, 12'h07C, 12'h0C0, 12'h420, 12'h800,
                                 12'hFFC};
  logic [31:0] layer_values [4];
  logic [31:0] reads [12];
  watchdog_cycles = 20000;

  // reset values
  expect_register(REG_ID, ID_VALUE, "ID");
  expect_register(REG_STATUS, 32'h0, "STATUS");
  expect_register(REG_ERROR, 32'h0, "ERROR");
  expect_register(REG_COMMIT, 32'h0, "COMMIT");
  expect_register(REG_EGO, 32'h0, "EGO");
  for (int l = 0; l < 8; l++) expect_register(REG_LAYER + 12'(4 * l), RESET_LAYER, $sformatf("LAYER[%0d]", l));
  expect_register(REG_BATCH_COUNT, 32'h0, "BATCH_COUNT");
  expect_register(REG_BATCH_CYCLES, 32'h0, "BATCH_CYCLES");
  expect_register(REG_BATCH_GRANTS, 32'h0, "BATCH_GRANTS");
  for (int b = 0; b < 16; b++) expect_register(REG_LATENCY + 12'(4 * b), 32'h0, $sformatf("LATENCY[%0d]", b));

  // unmapped and read-only addresses ignore writes
  foreach (unmapped[i]) begin
    axi_write(unmapped[i], 32'hFFFFFFFF);
    expect_register(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
  end
  axi_write(REG_ID, 32'h0);
  axi_write(REG_STATUS, 32'hFFFFFFFF);
  axi_write(REG_BATCH_COUNT, 32'hFFFFFFFF);
  axi_write(REG_BATCH_CYCLES, 32'hFFFFFFFF);
  axi_write(REG_BATCH_GRANTS, 32'hFFFFFFFF);
  axi_write(REG_LATENCY + 12'h3C, 32'hFFFFFFFF);
  axi_write(REG_ERROR, 32'hFFFFFFFF);
  expect_register(REG_ID, ID_VALUE, "ID after a write");
  expect_register(REG_STATUS, 32'h0, "STATUS after a write");
  expect_register(REG_BATCH_COUNT, 32'h0, "BATCH_COUNT after a write");
  expect_register(REG_BATCH_CYCLES, 32'h0, "BATCH_CYCLES after a write");
  expect_register(REG_BATCH_GRANTS, 32'h0, "BATCH_GRANTS after a write");
  expect_register(REG_LATENCY + 12'h3C, 32'h0, "LATENCY[15] after a write");
  expect_register(REG_ERROR, 32'h0, "ERROR after writing ones");
  for (int l = 0; l < 8; l++) expect_register(REG_LAYER + 12'(4 * l), RESET_LAYER, "LAYER after unmapped writes");
  expect_register(REG_EGO, 32'h0, "EGO after unmapped writes");

  // byte strobes and unused bits
  axi_write(REG_LAYER + 12'h8, 32'hAABBCCDD, 4'b0101);
  expect_register(REG_LAYER + 12'h8, 32'hFFBB01DD, "LAYER[2] after a write of bytes 0 and 2");
  axi_write(REG_LAYER + 12'h14, 32'h12345678, 4'b1000);
  expect_register(REG_LAYER + 12'h14, 32'h12000101, "LAYER[5] after a write of byte 3");
  axi_write(REG_EGO, 32'hFFFFFFFF);
  expect_register(REG_EGO, 32'h00003F3F, "EGO after writing ones");
  axi_write(REG_EGO, 32'h00004546, 4'b0001);
  expect_register(REG_EGO, 32'h00003F06, "EGO after a write of byte 0");
  axi_write(REG_EGO, 32'h00004546, 4'b0010);
  expect_register(REG_EGO, 32'h00000506, "EGO after a write of byte 1");
  axi_write(12'h023, 32'h01020304);
  expect_register(12'h021, 32'h01020304, "LAYER[0] through address bits 1:0");

  // commit needs bit 0 in byte 0
  axi_write(REG_COMMIT, 32'h1, 4'b1110);
  expect_register(REG_STATUS, 32'h0, "STATUS after a commit without byte 0");
  axi_write(REG_COMMIT, 32'h2);
  expect_register(REG_STATUS, 32'h0, "STATUS after writing 2 to COMMIT");
  axi_write(REG_COMMIT, 32'h1);
  expect_register(REG_STATUS, 32'h4, "STATUS after a commit");
  expect_register(REG_COMMIT, 32'h0, "COMMIT reads 0");
  axi_write(REG_COMMIT, 32'hFFFFFFFF, 4'b0001);
  expect_register(REG_STATUS, 32'h0, "STATUS after a second commit");

  // a read in the same cycle as a write to the same address returns the old value
  axi_read(REG_LAYER + 12'h4, old_value);
  fork
    axi_write(REG_LAYER + 12'h4, 32'h11223344);
    axi_read(REG_LAYER + 12'h4, data);
  join
  if (data !== old_value) fail($sformatf("read beside a write returned %h, expected the old %h", data, old_value));
  expect_register(REG_LAYER + 12'h4, 32'h11223344, "LAYER[1] after the write");

  // write and read streams together, with slow responses
  for (int i = 0; i < 4; i++) layer_values[i] = $urandom;
  fork
    begin
      for (int i = 0; i < 4; i++) begin
        axi_write(REG_LAYER + 12'(4 * i), layer_values[i], 4'hF, $urandom_range(4));
      end
    end
    begin
      for (int i = 0; i < 12; i++) axi_read(REG_LAYER + 12'(16 + 4 * (i % 4)), reads[i], $urandom_range(4));
    end
  join
  for (int i = 0; i < 12; i++) begin
    if (reads[i] !== ((i % 4 == 1) ? 32'h12000101 : RESET_LAYER)) begin
      fail($sformatf("LAYER[%0d] read %h during writes elsewhere", 4 + i % 4, reads[i]));
    end
  end
  for (int i = 0; i < 4; i++) expect_register(REG_LAYER + 12'(4 * i), layer_values[i], "LAYER after the stream");

  // the address waits for its data, and a second write waits for the response
  axi_tick();
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = REG_LAYER + 12'h1C;
  s_axi_bready = 1'b0;
  repeat (4) begin
    axi_tick();
    if (s_axi_awready) fail("write address accepted without write data");
  end
  s_axi_wvalid = 1'b1;
  s_axi_wdata = 32'hCAFE0001;
  s_axi_wstrb = 4'hF;
  while (!s_axi_awready) axi_tick();
  axi_tick();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  while (!s_axi_bvalid) axi_tick();
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = REG_LAYER + 12'h18;
  s_axi_wvalid = 1'b1;
  s_axi_wdata = 32'hCAFE0002;
  repeat (5) begin
    axi_tick();
    if (s_axi_awready) fail("second write accepted while a response is pending");
  end
  s_axi_bready = 1'b1;
  axi_tick();
  s_axi_bready = 1'b0;
  while (!s_axi_awready) axi_tick();
  axi_tick();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b1;
  while (!s_axi_bvalid) axi_tick();
  axi_tick();
  s_axi_bready = 1'b0;
  expect_register(REG_LAYER + 12'h1C, 32'hCAFE0001, "LAYER[7]");
  expect_register(REG_LAYER + 12'h18, 32'hCAFE0002, "LAYER[6]");
endtask

task automatic test_reset_core();
  weights_t weights;
  Batch batch;
  Batch waiting;
  Batch partial;
  Batch final_batch;
  int base;
  int target;
  watchdog_cycles = 60000;
  weights = make_weights(2, 3, 24, 250, 30, 20);
  stage_and_commit(weights);
  load_grid(PATTERN_BASE);
  batch = random_batch("before the resets", 15);
  run_batch(batch);
  cand_send(batch, 9, 8, 1'b0);

  // in mid-batch
  batch = random_batch("abandoned", 40);
  cand_send(batch);
  wait_results(batch, 10);
  core_reset();
  if (batch.best_cycle != 0) fail("batch ended before the core reset, so the case was not tested");
  if (res_valid) fail("result beat left after the core reset");
  expect_register(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 0), "STATUS after a core reset");
  expect_register(REG_ERROR, 32'h0, "ERROR after a core reset");
  expect_register(REG_BATCH_COUNT, 32'h0, "BATCH_COUNT after a core reset");
  expect_register(REG_BATCH_CYCLES, 32'h0, "BATCH_CYCLES after a core reset");
  expect_register(REG_BATCH_GRANTS, 32'h0, "BATCH_GRANTS after a core reset");
  for (int b = 0; b < 16; b++) expect_register(REG_LATENCY + 12'(4 * b), 32'h0, "LATENCY after a core reset");
  for (int l = 0; l < 8; l++) expect_register(REG_LAYER + 12'(4 * l), weights.layer[l], "LAYER kept");
  expect_register(REG_EGO, {18'd0, weights.ego_y, 2'd0, weights.ego_x}, "EGO kept");

  // costs in flight at the reset must not reach the latency monitors
  load_grid(PATTERN_BASE);
  batch = random_batch("after a reset in mid-batch", 40);
  run_batch(batch);
  check_latency(batch.banks(), "after a reset in mid-batch");

  // in mid-grid-load, with a full buffer that must be emptied
  waiting = random_batch("emptied", 15);
  base = grid_sent;
  fork
    grid_send(PATTERN_INVERSE);
    cand_send(waiting, 128, 127, 1'b0);
  join_none
  while (grid_sent < base + 1000) tick();
  expect_register(REG_STATUS, status_value(1'b0, grid_seq, 1'b1, 1'b0, 1'b1, 1),
                  "STATUS with a full buffer in a grid load");
  core_reset();
  expect_register(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 0), "STATUS after a reset in a grid load");

  // in mid-candidate-load, with the other buffer full
  base = cand_accepted;
  fork
    begin
      cand_send(waiting, 128, 127, 1'b0);
      cand_send(waiting, 60, -1, 1'b0);
    end
  join_none
  while (cand_accepted < base + 128 + 40) tick();
  final_batch = random_batch_on("after the resets", 15, PATTERN_BASE, 1'b1, committed, committed_seq);
  target = batches_done + 1;

  // both ports used in the first cycle after the reset; a batch left in a buffer would come out first
  core_reset(PATTERN_BASE, final_batch);
  wait_senders();
  grid_pattern = PATTERN_BASE;
  grid_seq = 1'b1;
  wait_batches(target);
  expect_register(REG_BATCH_COUNT, 32'h1, "BATCH_COUNT after the resets");
  check_latency(final_batch.banks(), "after the resets");
endtask

task automatic test_reset_axi();
  weights_t weights;
  Batch batch;
  int old_seen;
  int new_seen;
  int target;
  string outcomes;
  watchdog_cycles = 80000;
  outcomes = "";
  weights = make_weights(4, 5, 60, 240, 12, 50);
  load_grid(PATTERN_BASE);

  // in mid-traffic: writes in flight, a batch running
  stage_and_commit(weights);
  batch = random_batch("running through an AXI reset", 30);
  target = batches_done + 1;
  cand_send(batch);
  wait_results(batch, 5);
  fork
    stage(make_weights(7, 7, 7, 7, 7, 7));
    begin
      ticks(9);
      axi_reset();
    end
  join
  for (int l = 0; l < 8; l++) expect_register(REG_LAYER + 12'(4 * l), RESET_LAYER, "LAYER after an AXI reset");
  expect_register(REG_EGO, 32'h0, "EGO after an AXI reset");
  expect_register(REG_STATUS, 32'h0, "STATUS bit 2 after an AXI reset", 32'h4);
  expect_register(REG_STATUS, 32'h1, "grid still valid after an AXI reset", 32'h1);
  wait_batches(target);

  // an AXI reset in each cycle around the shadow copy
  old_seen = 0;
  new_seen = 0;
  for (int offset = -30; offset <= 12; offset++) begin
    int base;
    stage_and_commit(weights);
    batch = new($sformatf("AXI reset at %0d", offset));
    batch.fill_random(weights.ego_x, weights.ego_y, 3);
    batch.on_grid(PATTERN_BASE, 1'b1);
    batch.allow(weights, 1'b1);
    batch.allow(reset_weights(), 1'b0);
    batch.compute();
    base = cand_accepted;
    target = batches_done + 1;
    fork
      cand_send(batch);
      begin
        while (cand_accepted < base + 128 + ((offset < 0) ? offset : 0)) tick();
        if (offset > 0) ticks(offset);
        axi_reset();
      end
    join
    wait_batches(target);
    if (batch.chosen == 0) old_seen++;
    else new_seen++;
    outcomes = {outcomes, (batch.chosen == 0) ? "c" : "r"};
  end
  $display("outcome from offset -30 to 12 (c committed set, r reset set): %s", outcomes);
  $display("AXI reset around a batch start: %0d batches kept the committed set, %0d took the reset set", old_seen,
           new_seen);
  if (old_seen == 0 || new_seen == 0) fail("the AXI reset sweep did not cross the shadow copy");
endtask

task automatic test_reset_both();
  logic [255:0] candidate;
  logic [31:0] address;
  int length;
  bit grid_taken;
  bit cand_taken;
  bit address_taken;
  bit data_taken;
  bit read_taken;
  Batch batch;
  watchdog_cycles = 60000;
  load_grid(PATTERN_OTHER);

  // random traffic on every port, results not judged
  ignore_results = 1'b1;
  ready_mode = READY_RANDOM;
  ready_percent = 50;
  grid_taken = 1'b0;
  cand_taken = 1'b0;
  address_taken = 1'b0;
  data_taken = 1'b0;
  read_taken = 1'b0;
  length = 1500 + $urandom_range(1500);
  for (int n = 0; n < length; n++) begin
    if (grid_taken) grid_valid = 1'b0;
    if (cand_taken) cand_valid = 1'b0;
    if (!grid_valid && $urandom_range(99) < 5) begin
      grid_valid = 1'b1;
      grid_data = {$urandom, $urandom, $urandom, $urandom};
      grid_last = ($urandom_range(99) < 2);
    end
    if (!cand_valid && $urandom_range(99) < 70) begin
      candidate = random_candidate(20, 20, 10);
      cand_valid = 1'b1;
      cand_data = candidate[127:0];
      cand_last = ($urandom_range(127) == 0);
    end
    grid_taken = grid_valid && grid_ready;
    cand_taken = cand_valid && cand_ready;
    if (!axi_clk) begin
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (read_taken) s_axi_arvalid = 1'b0;
      if (!s_axi_awvalid && !s_axi_wvalid && $urandom_range(3) == 0) begin
        address = $urandom_range(20) * 4;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address[11:0];
        s_axi_wvalid = 1'b1;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
      if (!s_axi_arvalid && $urandom_range(3) == 0) begin
        address = $urandom_range(40) * 4;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address[11:0];
      end
      s_axi_bready = 1'($urandom);
      s_axi_rready = 1'($urandom);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      read_taken = s_axi_arvalid && s_axi_arready;
    end
    tick();
  end

  // both resets at their minimum length, sampled on one rising edge of both clocks
  axi_tick();
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  axi_quiet = 1'b1;
  grid_valid = 1'b0;
  grid_last = 1'b0;
  cand_valid = 1'b0;
  cand_last = 1'b0;
  drop_axi_inputs();
  tick();
  rst_n = 1'b1;
  tick();
  axi_rst_n = 1'b1;
  ticks(2);
  if (grid_ready || cand_ready || res_valid) fail("ports not cleared after both resets");
  ticks(3);
  if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
    fail("AXI outputs not cleared after both resets");
  end
  pending.delete();
  batch_count_model = 0;
  batch_active = 1'b0;
  grid_frame_active = 1'b0;
  result_hold = 1'b0;
  write_response_hold = 1'b0;
  read_response_hold = 1'b0;
  axi_quiet = 1'b0;
  ignore_results = 1'b0;
  ready_mode = READY_HIGH;
  staged = reset_weights();
  committed = reset_weights();
  committed_seq = 1'b0;
  grid_seq = 1'b0;

  // everything back at reset values, then a full batch
  expect_register(REG_ID, ID_VALUE, "ID");
  expect_register(REG_STATUS, 32'h0, "STATUS after both resets");
  expect_register(REG_ERROR, 32'h0, "ERROR after both resets");
  expect_register(REG_EGO, 32'h0, "EGO after both resets");
  for (int l = 0; l < 8; l++) expect_register(REG_LAYER + 12'(4 * l), RESET_LAYER, "LAYER after both resets");
  expect_register(REG_BATCH_COUNT, 32'h0, "BATCH_COUNT after both resets");
  for (int b = 0; b < 16; b++) expect_register(REG_LATENCY + 12'(4 * b), 32'h0, "LATENCY after both resets");
  load_grid(PATTERN_BASE);
  batch = random_batch("after both resets", 30);
  run_batch(batch);
  check_latency(batch.banks(), "after both resets");
endtask
