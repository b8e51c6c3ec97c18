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

// BATCH_GRANTS read some cycles after a best beat, while the next batch runs or after the last of a series
function automatic void check_next_grants(string name, logic [31:0] grants, longint since, bit last);
  if (last && grants != 4096) fail($sformatf("%s: BATCH_GRANTS %0d after the last batch, expected 4096", name, grants));
  if (!last && (grants >= 4096 || grants > 8 * since)) begin
    fail($sformatf("%s: BATCH_GRANTS %0d while the next batch runs, %0d cycles after the best beat", name, grants,
                   since));
  end
endfunction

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
  logic [31:0] totals [6];
  logic [31:0] grants [6];
  longint since [6];
  logic [31:0] counted [6];
  logic [31:0] data;
  int port_spread;
  int register_spread;
  int latency_max;
  int latency_min;
  Batch batch;
  Batch work_batches [6];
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
  for (int n = 0; n < 6; n++) begin
    work_batches[n] = new($sformatf("workload %0d", n));
    work_batches[n].load(work);
    void'(prepared(work_batches[n]));
  end
  check_workload(work_batches[0], "workload");
  first = batches_done;
  fork
    for (int n = 0; n < 6; n++) cand_send(work_batches[n]);
  join_none

  // A batch's total can be read from its last result beat until the next batch starts, three cycles after the best
  // beat. Read after BATCH_CYCLES, BATCH_GRANTS shows the next batch's count, and after the last batch its total.
  for (int n = 0; n < 6; n++) begin
    wait_results(work_batches[n], 64);
    axi_read(REG_BATCH_GRANTS, totals[n]);
    wait_batches(first + n + 1);
    axi_read(REG_BATCH_CYCLES, counted[n]);
    axi_read(REG_BATCH_GRANTS, grants[n]);
    best[n] = finished[first + n].best_cycle;
    since[n] = cycle - best[n];
  end
  batch_cycles = 0;
  for (int n = 0; n < 6; n++) begin
    if (totals[n] != 4096) begin
      fail($sformatf("workload %0d: BATCH_GRANTS %0d at the last result, expected 4096", n, totals[n]));
    end
    check_next_grants($sformatf("workload %0d", n), grants[n], since[n], n == 5);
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
  Batch same_batches [3];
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
  for (int n = 0; n < 3; n++) begin
    same_batches[n] = new($sformatf("identical %0d", n));
    same_batches[n].load(same);
    void'(prepared(same_batches[n]));
  end
  check_workload(same_batches[0], "identical");
  first = batches_done;
  fork
    for (int n = 0; n < 3; n++) cand_send(same_batches[n]);
  join_none

  // the total at the last result beat, then the next batch's count once it has started
  longest = 0;
  for (int n = 0; n < 3; n++) begin
    wait_results(same_batches[n], 64);
    axi_read(REG_BATCH_GRANTS, grants);
    if (grants != 4096) fail($sformatf("identical %0d: BATCH_GRANTS %0d at the last result, expected 4096", n, grants));
    wait_batches(first + n + 1);
    if (n < 2) ticks(4);
    axi_read(REG_BATCH_GRANTS, grants);
    check_next_grants($sformatf("identical %0d", n), grants, cycle - finished[first + n].best_cycle, n == 2);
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

// One grid beat is accepted one or two cycles ahead of the address handshake of a STATUS read, whose value is
// returned. The value read is the one held at the handshake edge.
task automatic status_after_beat(int lead, logic [127:0] data, bit last, output logic [31:0] value);
  axi_tick();
  s_axi_araddr = REG_STATUS;
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  if (lead == 1) tick();
  if (!grid_ready) fail($sformatf("grid_ready low where a beat was due %0d cycles before a STATUS read", lead));
  grid_valid = 1'b1;
  grid_data = data;
  grid_last = last;
  tick();
  grid_valid = 1'b0;
  grid_last = 1'b0;
  if (lead == 2) tick();
  if (!s_axi_arready) fail("STATUS read address not accepted at the planned edge");
  tick();
  s_axi_arvalid = 1'b0;
  value = s_axi_rdata;
  axi_tick();
  tick();
  s_axi_rready = 1'b0;
endtask

task automatic test_framing();
  weights_t weights;
  Batch first_batch;
  Batch second_batch;
  Batch third_batch;
  Batch batch;
  logic [31:0] status;
  int accepted;
  int results;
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

  // a valid grid, then grid_last on beat 0: a frame of one beat
  load_grid(PATTERN_INVERSE);
  expect_register(REG_STATUS, status_value(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 0), "STATUS after a full grid");
  axi_write(REG_ERROR, 32'h1);
  expect_register(REG_ERROR, 32'h0, "ERROR cleared before a one-beat frame");
  status_after_beat(1, grid_patch(PATTERN_INVERSE, 0), 1'b1, status);
  if (status !== status_value(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 0)) begin
    fail($sformatf("STATUS %h one cycle after a one-beat frame was accepted, expected the valid grid still", status));
  end
  ticks(4);
  expect_register(REG_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 0), "STATUS after a one-beat frame");
  expect_register(REG_ERROR, 32'h1, "ERROR after a one-beat frame");

  // two full buffers wait for a valid grid, a third batch is held off
  first_batch = random_batch_on("waiting one", 20, PATTERN_BASE, 1'b0, committed, committed_seq);
  second_batch = random_batch_on("waiting two", 20, PATTERN_BASE, 1'b0, committed, committed_seq);
  third_batch = random_batch_on("held off", 20, PATTERN_BASE, 1'b0, committed, committed_seq);
  target = batches_done + 3;
  results = results_accepted;
  cand_send(first_batch);
  ticks(10);
  read_status_full(1, 1'b0, 1'b1, "STATUS with one full buffer");
  cand_send(second_batch);
  ticks(10);
  read_status_full(2, 1'b0, 1'b1, "STATUS with two full buffers");
  accepted = cand_accepted;
  fork
    cand_send(third_batch);
  join_none
  ticks(60);
  if (cand_accepted != accepted) fail("candidate beat accepted while both buffers are full");
  if (results_accepted != results) fail("a batch ran on the grid that a one-beat frame left invalid");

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

  // The first beat of a frame clears the valid flag at the end of the next cycle, before any later beat.
  status_after_beat(2, grid_patch(PATTERN_INVERSE, 0), 1'b0, status);
  if (status !== status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 0)) begin
    fail($sformatf("STATUS %h two cycles after the first beat of a frame was accepted, expected %h", status,
                   status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 0)));
  end

  // a partial load restarted from beat 0: beat 4095 comes without grid_last
  grid_send(PATTERN_INVERSE, 1999, -1);
  grid_send(PATTERN_INVERSE);
  ticks(4);
  expect_register(REG_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 0), "STATUS after a dropped frame");
  expect_register(REG_ERROR, 32'h1, "ERROR after beat 4095 without grid_last");
  batch = random_batch_on("after the drop", 20, PATTERN_BASE, 1'b1, committed, committed_seq);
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

// The pointer case is laid out for bank 2. Columns and rows are mirrored or moved by two patches so that every bank
// of the layout is XORed with flip.
function automatic logic [31:0] flipped(int x, int y, int flip);
  /* verilator no_inline_task */
  int column [4];
  int row [4];
  column = '{x, 55 - x, x + 8, 63 - x};
  row = '{y, 59 - y, y + 4, 63 - y};
  return waypoint(column[flip & 3], row[(flip >> 2) & 3]);
endfunction

function automatic logic [255:0] flipped_points(int points [16], int flip);
  /* verilator no_inline_task */
  logic [255:0] candidate;
  for (int k = 0; k < 8; k++) candidate[32*k +: 32] = flipped(points[2*k], points[2*k+1], flip);
  return candidate;
endfunction

// One batch for each lead length. The lead, which lane 0 takes as candidate 0, asks for the bank with its first
// cell, walks length - 1 cells on two other banks out along the row and back, and asks for the bank again. The
// rival walks four cells on two more banks and then asks for the bank. The bank has no request between the lead's
// two grants. At one length the lead's second request meets the rival's in the same cycle, and the pointer, still
// just past lane 0, must give the bank to the rival first.
task automatic pointer_bank(int bank, output int met);
  Batch batch;
  Batch batches [int];
  logic [31:0] ego;
  logic [255:0] rival;
  logic [15:0] fill_banks;
  int flip;
  int first;
  int offset [int];
  int votes [int];
  int line;
  flip = bank ^ 2;
  ego = flipped(10, 16, flip);
  stage_and_commit(make_weights(2, 3, 24, 250, ego[15:0], ego[31:16]));
  rival = flipped_points('{10, 16, 10, 16, 10, 16, 10, 16, 10, 11, 10, 11, 10, 11, 10, 11}, flip);
  first = batches_done;
  for (int length = 3; length <= 12; length++) begin
    int reach;
    int short_by;
    reach = length / 2;
    short_by = 1 - length % 2;
    batch = new($sformatf("bank %0d after %0d cells", bank, length));
    batch.candidate[0] = flipped_points('{11, 16, 11 - reach, 16, 11 - short_by, 17, 11 - short_by, 17, 11, 18, 11, 18,
                                          11, 18, 11, 18}, flip);
    batch.candidate[1] = rival;

    // long walks along the ego row on layers 4 to 7, so that no other result leaves near the two
    for (int i = 2; i < 64; i++) begin
      int points [16];
      for (int k = 0; k < 8; k++) begin
        points[2*k] = (k < 4 + i % 4) ? 10 : 34 + 4 * (i % 5);
        points[2*k+1] = 16;
      end
      batch.candidate[i] = flipped_points(points, flip);
    end

    void'(prepared(batch));
    if (bank_of(0, batch.candidate[0][31:16], batch.candidate[0][15:0]) != bank ||
        bank_of(4, batch.candidate[0][159:144], batch.candidate[0][143:128]) != bank ||
        batch.cells(0) != length + 1) begin
      fail($sformatf("%s: the lead does not start and end on the bank", batch.name));
    end
    fill_banks = '0;
    for (int i = 2; i < 64; i++) fill_banks |= batch.outcome[0][i].banks;
    if ((batch.outcome[0][0].banks & batch.outcome[0][1].banks) != 16'(1) << bank ||
        (fill_banks & (batch.outcome[0][0].banks | batch.outcome[0][1].banks)) != 0) begin
      fail($sformatf("%s: lead, rival and other candidates use banks %h, %h and %h", batch.name,
                     batch.outcome[0][0].banks, batch.outcome[0][1].banks, fill_banks));
    end
    batches[length] = batch;
    cand_queue(batch);
  end
  wait_batches(first + batches.size());

  // Where the two requests do not meet, the rival's result follows the lead's by a fixed number of cycles less the
  // lead's length. Where they meet, the rival granted first leaves one cycle ahead of that line.
  foreach (batches[length]) begin
    offset[length] = int'(batches[length].result_cycle[1] - batches[length].result_cycle[0]) + length;
    if (votes.exists(offset[length])) votes[offset[length]]++;
    else votes[offset[length]] = 1;
  end
  line = 0;
  foreach (votes[value]) begin
    if (!votes.exists(line) || votes[value] > votes[line]) line = value;
  end
  met = 0;
  foreach (offset[length]) begin
    if (offset[length] == line) continue;
    if (met != 0) fail($sformatf("bank %0d: results off the line at lead lengths %0d and %0d", bank, met, length));
    met = length;
    if (offset[length] == line + 1) begin
      fail($sformatf("bank %0d granted lane 0 ahead of the rival after %0d cycles without a request", bank,
                     length - 1));
    end else if (offset[length] != line - 1) begin
      fail($sformatf("bank %0d: rival's result %0d cycles off the line at lead length %0d", bank,
                     offset[length] - line, length));
    end
  end
  if (met == 0) fail($sformatf("bank %0d: lane 0 and the rival never met, so the case was not tested", bank));
endtask

task automatic test_pointer();
  int met [16];
  string lengths;
  watchdog_cycles = cycle + 200000;
  load_grid(PATTERN_BASE);
  lengths = "";
  for (int bank = 0; bank < 16; bank++) begin
    pointer_bank(bank, met[bank]);
    lengths = {lengths, $sformatf(" %0d", met[bank])};
  end
  $display("pointer: lead lengths at which lane 0 and the rival met, by bank:%s", lengths);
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

  // unmapped and read-only addresses ignore writes and answer SLVERR
  foreach (unmapped[i]) begin
    write_expecting(SLVERR, unmapped[i], 32'hFFFFFFFF);
    expect_read_error(unmapped[i], $sformatf("unmapped 0x%03h", unmapped[i]));
  end
  write_expecting(SLVERR, REG_ID, 32'h0);
  write_expecting(SLVERR, REG_STATUS, 32'hFFFFFFFF);
  write_expecting(SLVERR, REG_BATCH_COUNT, 32'hFFFFFFFF);
  write_expecting(SLVERR, REG_BATCH_CYCLES, 32'hFFFFFFFF);
  write_expecting(SLVERR, REG_BATCH_GRANTS, 32'hFFFFFFFF);
  write_expecting(SLVERR, REG_LATENCY + 12'h3C, 32'hFFFFFFFF);
  write_expecting(OKAY, REG_ERROR, 32'hFFFFFFFF);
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

// staging registers and STATUS bit 2 against the bench copy
task automatic check_staging(string note);
  for (int l = 0; l < 8; l++) begin
    expect_register(REG_LAYER + 12'(4 * l), staged.layer[l], $sformatf("LAYER[%0d] %s", l, note));
  end
  expect_register(REG_EGO, {18'd0, staged.ego_y, 2'd0, staged.ego_x}, $sformatf("EGO %s", note));
  expect_register(REG_STATUS, {29'd0, committed_seq, 2'd0}, $sformatf("STATUS bit 2 %s", note), 32'h4);
endtask

// every defined word read again, each against the value that it held before
task automatic check_defined(logic [31:0] held [int], string note);
  logic [31:0] data;
  foreach (held[word]) begin
    axi_read(12'(4 * word), data);
    if (last_read_response !== OKAY || data !== held[word]) begin
      fail($sformatf("word 0x%03h %s reads %h with rresp %b, held %h", 4 * word, note, data, last_read_response,
                     held[word]));
    end
  end
endtask

// error accesses of every kind, writes beside reads
// Several addresses differ from a defined word only in bits 11:10, so a decode that drops those bits fails.
task automatic error_burst(string note);
  logic [11:0] writes [8] = '{12'h408, 12'h80C, 12'hC10, 12'h420, 12'h83C, REG_STATUS, REG_BATCH_COUNT, 12'h04C};
  logic [11:0] reads [6] = '{12'h014, 12'h07C, 12'h0C0, 12'h488, 12'hFFC, 12'h8BC};
  fork
    foreach (writes[i]) write_expecting(SLVERR, writes[i], 32'hFFFFFFFF);
    foreach (reads[i]) expect_read_error(reads[i], $sformatf("undefined word %s", note));
  join
endtask

task automatic test_axi_errors();
  logic [31:0] held [int];
  logic [31:0] data;
  logic [31:0] value;
  logic [1:0] response;
  logic [11:0] address;
  logic [11:0] write_addresses [8];
  logic [1:0] write_responses_expected [8];
  logic [11:0] read_addresses [8];
  logic [1:0] read_responses_expected [8];
  int write_tickets [$];
  int read_tickets [$];
  int counts [3];
  int write_errors;
  int read_errors;
  int base;
  int target;
  bit ports_watched;
  Batch batch;
  watchdog_cycles = 150000;

  // map check, 992 undefined words in three gaps
  counts = '{0, 0, 0};
  for (int w = 0; w < 1024; w++) begin
    bit gap;
    address = 12'(4 * w);
    gap = (address >= 12'h014 && address <= 12'h01C) || (address >= 12'h04C && address <= 12'h07C) ||
          address >= 12'h0C0;
    counts[word_kind(address)]++;
    if ((word_kind(address) == WORD_UNDEFINED) != gap) fail($sformatf("bench map wrong at 0x%03h", address));
  end
  if (counts[WORD_UNDEFINED] != 992 || counts[WORD_READ_ONLY] != 21 || counts[WORD_WRITABLE] != 11) begin
    fail($sformatf("bench map has %0d undefined, %0d read-only and %0d writable words", counts[WORD_UNDEFINED],
                   counts[WORD_READ_ONLY], counts[WORD_WRITABLE]));
  end

  // a batch for the counters, both ERROR bits set, and staging unlike the committed set
  stage_and_commit(make_weights(2, 3, 24, 250, 20, 20));
  load_grid(PATTERN_BASE);
  run_batch(random_batch("before the errors", 20));
  grid_send(PATTERN_INVERSE, 2000, 1999);
  load_grid(PATTERN_BASE);
  cand_send(random_batch("misframed", 20), 61, 60, 1'b0);
  ticks(4);
  stage(make_weights(5, 1, 40, 245, 40, 10));

  // every defined word read with OKAY
  held.delete();
  for (int w = 0; w < 1024; w++) begin
    if (word_kind(12'(4 * w)) != WORD_UNDEFINED) begin
      axi_read(12'(4 * w), data);
      if (last_read_response !== OKAY) fail($sformatf("read of 0x%03h got rresp %b", 4 * w, last_read_response));
      held[w] = data;
    end
  end
  if (held[REG_ID >> 2] !== ID_VALUE) fail("ID");
  if (held[REG_STATUS >> 2] !== status_value(1'b1, grid_seq, committed_seq, 1'b0, 1'b0, 0)) fail("STATUS");
  if (held[REG_ERROR >> 2] !== 32'h3) fail($sformatf("ERROR %h before the errors, expected 3", held[REG_ERROR >> 2]));
  if (held[REG_COMMIT >> 2] !== 32'h0) fail("COMMIT does not read 0");
  if (held[REG_BATCH_COUNT >> 2] !== 32'(batches_done)) fail("BATCH_COUNT");
  if (held[REG_BATCH_GRANTS >> 2] == 32'h0) fail("BATCH_GRANTS is 0 after a batch");
  check_staging("before the errors");

  // read-only words answer SLVERR to any data and strobes, and keep their values
  foreach (held[w]) begin
    if (word_kind(12'(4 * w)) == WORD_READ_ONLY) begin
      write_expecting(SLVERR, 12'(4 * w), 32'hFFFFFFFF);
      write_expecting(SLVERR, 12'(4 * w + 3), ~held[w], 4'b0001);
      write_expecting(SLVERR, 12'(4 * w), 32'h0, 4'b0000);
    end
  end
  check_defined(held, "after writes to read-only words");

  // writable words answer OKAY and take the write
  for (int l = 0; l < 8; l++) begin
    value = $urandom;
    write_expecting(OKAY, REG_LAYER + 12'(4 * l), value);
    staged.layer[l] = value;
    held[(REG_LAYER >> 2) + l] = value;
  end
  value = 32'hABCD_D5E7;
  write_expecting(OKAY, REG_EGO + 12'h2, value);
  staged.ego_x = value[5:0];
  staged.ego_y = value[13:8];
  held[REG_EGO >> 2] = value & 32'h3F3F;
  write_expecting(OKAY, REG_ERROR, 32'h0);
  write_expecting(OKAY, REG_COMMIT, 32'h0);
  write_expecting(OKAY, REG_COMMIT + 12'h1, 32'hFFFFFFFF, 4'b1110);

  // writes with no byte enabled
  foreach (held[w]) begin
    if (word_kind(12'(4 * w)) == WORD_WRITABLE) write_expecting(OKAY, 12'(4 * w), 32'hFFFFFFFF, 4'b0000);
  end
  check_defined(held, "after writes to writable words");
  check_staging("after writes to writable words");

  // sweep of all 1024 words, reads beside writes, with address bits 1:0 varied
  write_errors = write_errors_seen;
  read_errors = read_errors_seen;
  for (int w = 0; w < 1024; w++) begin
    if (word_kind(12'(4 * w)) == WORD_WRITABLE) write_tickets.push_back(write_queue(12'(4 * w + w % 4), '1, 4'b0000));
    else write_tickets.push_back(write_queue(12'(4 * w + w % 4), (w % 2 == 1) ? 32'hFFFFFFFF : 32'h5A5A5A5A));
    read_tickets.push_back(read_queue(12'(4 * w + (w + 2) % 4)));
  end
  ports_watched = 1'b0;
  fork
    begin
      for (int w = 0; w < 1024; w++) begin
        write_wait(write_tickets[w], response);
        if (response !== expected_response(12'(4 * w), 1'b1)) begin
          fail($sformatf("sweep write to word 0x%03h got bresp %b", 4 * w, response));
        end
      end
    end
    begin
      for (int w = 0; w < 1024; w++) begin
        read_wait(read_tickets[w], data, response);
        if (word_kind(12'(4 * w)) == WORD_UNDEFINED) begin
          if (response !== SLVERR || data !== 32'd0) begin
            fail($sformatf("sweep read of undefined word 0x%03h: %h with rresp %b", 4 * w, data, response));
          end
        end else if (response !== OKAY || data !== held[w]) begin
          fail($sformatf("sweep read of word 0x%03h: %h with rresp %b, held %h", 4 * w, data, response, held[w]));
        end
      end
    end
    begin
      while (writes_done < write_tickets[1023] || reads_done < read_tickets[1023]) begin
        if (grid_ready !== 1'b1 || cand_ready !== 1'b1 || res_valid !== 1'b0) begin
          fail("a streaming port moved during the register sweep");
        end
        ports_watched = 1'b1;
        tick();
      end
    end
  join
  write_tickets.delete();
  read_tickets.delete();
  if (!ports_watched) fail("the ports were not watched during the sweep");
  if (write_errors_seen - write_errors != 1013 || read_errors_seen - read_errors != 992) begin
    fail($sformatf("the monitor saw %0d write and %0d read errors in the sweep, expected 1013 and 992",
                   write_errors_seen - write_errors, read_errors_seen - read_errors));
  end
  check_defined(held, "after the sweep");
  check_staging("after the sweep");

  // errors and good accesses back to back, each response held for several cycles
  write_addresses = '{12'h014, REG_LAYER, REG_STATUS, REG_LAYER + 12'h4, 12'h408, REG_EGO, 12'hC0C, REG_LATENCY};
  write_responses_expected = '{SLVERR, OKAY, SLVERR, OKAY, SLVERR, OKAY, SLVERR, SLVERR};
  read_addresses = '{12'h04C, REG_ID, 12'hFFC, REG_ERROR, 12'h41C, REG_LAYER + 12'h1C, 12'h018, REG_BATCH_COUNT};
  read_responses_expected = '{SLVERR, OKAY, SLVERR, OKAY, SLVERR, OKAY, SLVERR, OKAY};
  for (int i = 0; i < 8; i++) begin
    write_tickets.push_back(write_queue(write_addresses[i], 32'h0000_0C0A + 32'(i), 4'hF, 3 + i % 4));
    read_tickets.push_back(read_queue(read_addresses[i], 6 - i % 4));
  end
  for (int i = 0; i < 8; i++) begin
    write_wait(write_tickets[i], response);
    if (response !== write_responses_expected[i]) begin
      fail($sformatf("back-to-back write %0d to 0x%03h got bresp %b", i, write_addresses[i], response));
    end
  end
  for (int i = 0; i < 8; i++) begin
    read_wait(read_tickets[i], data, response);
    if (response !== read_responses_expected[i]) begin
      fail($sformatf("back-to-back read %0d of 0x%03h got rresp %b", i, read_addresses[i], response));
    end
    if (data !== ((response === SLVERR) ? 32'd0 : held[read_addresses[i] >> 2])) begin
      fail($sformatf("back-to-back read %0d of 0x%03h gave %h with rresp %b", i, read_addresses[i], data, response));
    end
  end
  write_tickets.delete();
  read_tickets.delete();
  staged.layer[0] = 32'h0000_0C0B;
  staged.layer[1] = 32'h0000_0C0D;
  staged.ego_x = 6'h0F;
  staged.ego_y = 6'h0C;
  check_staging("after errors back to back");
  expect_register(REG_ERROR, 32'h3, "ERROR after errors back to back");

  // the next write waits on the bus while an error response is held
  axi_tick();
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = 12'h018;
  s_axi_wvalid = 1'b1;
  s_axi_wdata = 32'hFFFFFFFF;
  s_axi_wstrb = 4'hF;
  s_axi_bready = 1'b0;
  while (!s_axi_awready) axi_tick();
  axi_tick();
  s_axi_awaddr = REG_LAYER + 12'h18;
  s_axi_wdata = 32'h5A5A_0101;
  while (!s_axi_bvalid) axi_tick();
  repeat (4) begin
    if (!s_axi_bvalid || s_axi_bresp !== SLVERR) begin
      fail($sformatf("held write response is %b, expected SLVERR", s_axi_bresp));
    end
    if (s_axi_awready) fail("write accepted while an error response is held");
    axi_tick();
  end
  s_axi_bready = 1'b1;
  axi_tick();
  s_axi_bready = 1'b0;
  while (!s_axi_awready) axi_tick();
  axi_tick();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  while (!s_axi_bvalid) axi_tick();
  if (s_axi_bresp !== OKAY) fail($sformatf("write after a held error got bresp %b", s_axi_bresp));
  s_axi_bready = 1'b1;
  axi_tick();
  s_axi_bready = 1'b0;
  staged.layer[6] = 32'h5A5A_0101;

  // the same on the read channel
  s_axi_arvalid = 1'b1;
  s_axi_araddr = 12'h050;
  s_axi_rready = 1'b0;
  while (!s_axi_arready) axi_tick();
  axi_tick();
  s_axi_araddr = REG_LAYER + 12'h18;
  while (!s_axi_rvalid) axi_tick();
  repeat (4) begin
    if (!s_axi_rvalid || s_axi_rresp !== SLVERR || s_axi_rdata !== 32'd0) begin
      fail($sformatf("held read response is %h with rresp %b, expected 0 with SLVERR", s_axi_rdata, s_axi_rresp));
    end
    if (s_axi_arready) fail("read accepted while an error response is held");
    axi_tick();
  end
  s_axi_rready = 1'b1;
  axi_tick();
  s_axi_rready = 1'b0;
  while (!s_axi_arready) axi_tick();
  axi_tick();
  s_axi_arvalid = 1'b0;
  while (!s_axi_rvalid) axi_tick();
  if (s_axi_rresp !== OKAY || s_axi_rdata !== 32'h5A5A_0101) begin
    fail($sformatf("read after a held error gave %h with rresp %b", s_axi_rdata, s_axi_rresp));
  end
  s_axi_rready = 1'b1;
  axi_tick();
  s_axi_rready = 1'b0;
  check_staging("after held errors");

  // a commit still works, and the batch uses the new set
  commit();
  run_batch(random_batch("after the register sweep", 25));

  // errors while a batch runs, then a batch that must still use the committed set
  stage(make_weights(9, 8, 50, 200, 5, 60));
  batch = random_batch("errors during a batch", 40);
  base = cand_accepted;
  target = batches_done + 1;
  fork
    cand_send(batch);
  join_none
  while (cand_accepted < base + 128) tick();
  error_burst("during a batch");
  if (batch.best_cycle != 0) fail("batch ended before the errors, so the case was not tested");
  wait_batches(target);
  check_staging("after errors during a batch");
  run_batch(random_batch("after errors during a batch", 25));

  // errors while a grid loads, then a batch over the new grid
  base = grid_sent;
  fork
    grid_send(PATTERN_INVERSE);
  join_none
  while (grid_sent < base + 500) tick();
  error_burst("during a grid load");
  if (grid_sent >= base + 4096) fail("grid load ended before the errors, so the case was not tested");
  wait_senders();
  grid_pattern = PATTERN_INVERSE;
  grid_seq = !grid_seq;
  ticks(4);
  expect_register(REG_STATUS, status_value(1'b1, grid_seq, committed_seq, 1'b0, 1'b0, 0), "STATUS after a grid load");
  expect_register(REG_ERROR, 32'h3, "ERROR after errors during a grid load");
  run_batch(random_batch("after errors during a grid load", 30));
  write_expecting(OKAY, REG_ERROR, 32'h3);
  expect_register(REG_ERROR, 32'h0, "ERROR after clearing both bits");

  // AXI reset while an error response waits on the write channel
  axi_tick();
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = 12'h01C;
  s_axi_wvalid = 1'b1;
  s_axi_wdata = 32'hFFFFFFFF;
  s_axi_wstrb = 4'hF;
  s_axi_bready = 1'b0;
  while (!s_axi_awready) axi_tick();
  axi_tick();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  while (!s_axi_bvalid) axi_tick();
  axi_tick();
  if (!s_axi_bvalid || s_axi_bresp !== SLVERR) fail("no SLVERR waiting before the AXI reset on the write channel");
  axi_reset();
  if (s_axi_bvalid || s_axi_bresp !== OKAY) fail("write response left after the AXI reset");
  write_expecting(SLVERR, 12'h01C, 32'hFFFFFFFF);
  write_expecting(OKAY, REG_LAYER + 12'hC, 32'h1234_5678);
  staged.layer[3] = 32'h1234_5678;
  check_staging("after an AXI reset on a write error");

  // and on the read channel
  s_axi_arvalid = 1'b1;
  s_axi_araddr = 12'h800;
  s_axi_rready = 1'b0;
  while (!s_axi_arready) axi_tick();
  axi_tick();
  s_axi_arvalid = 1'b0;
  while (!s_axi_rvalid) axi_tick();
  axi_tick();
  if (!s_axi_rvalid || s_axi_rresp !== SLVERR || s_axi_rdata !== 32'd0) begin
    fail("no SLVERR waiting before the AXI reset on the read channel");
  end
  axi_reset();
  if (s_axi_rvalid || s_axi_rresp !== OKAY) fail("read response left after the AXI reset");
  expect_read_error(12'h800, "undefined word after an AXI reset");
  expect_register(REG_ID, ID_VALUE, "ID after an AXI reset on a read error");

  // both channels at once
  fork
    begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_BATCH_CYCLES;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'hFFFFFFFF;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b0;
      while (!s_axi_awready) axi_tick();
      axi_tick();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      while (!s_axi_bvalid) axi_tick();
    end
    begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = 12'hC00;
      s_axi_rready = 1'b0;
      while (!s_axi_arready) axi_tick();
      axi_tick();
      s_axi_arvalid = 1'b0;
      while (!s_axi_rvalid) axi_tick();
    end
  join
  if (s_axi_bresp !== SLVERR || s_axi_rresp !== SLVERR) fail("no SLVERR waiting on both channels before the AXI reset");
  axi_reset();
  if (s_axi_bvalid || s_axi_rvalid || s_axi_bresp !== OKAY || s_axi_rresp !== OKAY) begin
    fail("a response left after the AXI reset on both channels");
  end
  write_expecting(SLVERR, REG_BATCH_CYCLES, 32'hFFFFFFFF);
  expect_read_error(12'hC00, "undefined word after an AXI reset on both channels");
  check_staging("after the AXI resets");

  // a batch with a new committed set
  stage_and_commit(make_weights(4, 2, 36, 230, 33, 31));
  run_batch(random_batch("after the AXI resets", 25));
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
  ticks(4);
  expect_register(REG_ERROR, 32'h0, "ERROR after traffic from the first cycle after the reset");
  expect_register(REG_STATUS, 32'h3, "grid loaded from the first cycle after the reset", 32'h3);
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

// random traffic on every port, results not judged
task automatic random_traffic();
  logic [255:0] candidate;
  logic [31:0] address;
  int length;
  bit grid_taken;
  bit cand_taken;
  bit address_taken;
  bit data_taken;
  bit read_taken;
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
endtask

task automatic test_reset_both();
  Batch batch;
  int target;
  watchdog_cycles = 60000;
  load_grid(PATTERN_OTHER);
  random_traffic();

  // both resets at their minimum length from one rising edge of both clocks, so the core reset ends first
  axi_tick();
  fork
    core_reset_sequence();
    axi_reset_sequence();
  join
  ready_mode = READY_HIGH;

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

  // random traffic again, then an AXI reset and a core reset that starts later and ends at the same edge, with every
  // port used in the first cycle after its reset
  random_traffic();
  batch = random_batch_on("from the first cycle after both resets", 30, PATTERN_BASE, 1'b1, reset_weights(), 1'b0);
  target = batches_done + 1;
  axi_tick();
  fork
    axi_reset_sequence();
    begin
      ticks(RESET_LENGTH);
      core_reset_sequence(PATTERN_BASE, batch);
    end
  join
  ready_mode = READY_HIGH;
  wait_senders();
  grid_pattern = PATTERN_BASE;
  grid_seq = 1'b1;
  ticks(4);
  expect_register(REG_ERROR, 32'h0, "ERROR after traffic from the first cycle after both resets");
  expect_register(REG_STATUS, 32'h3, "grid loaded from the first cycle after both resets", 32'h3);
  wait_batches(target);
  expect_register(REG_BATCH_COUNT, 32'h1, "BATCH_COUNT after traffic from the first cycle after both resets");
  check_latency(batch.banks(), "after traffic from the first cycle after both resets");
endtask

// AMBA AXI and ACE Protocol Specification, section A3.1.2 (Reset): a slave drives BVALID and RVALID low while
// ARESETn is low. The resets are synchronous, so both are checked from the first edge that samples axi_rst_n low.
task automatic check_axi_quiet(string when);
  if (s_axi_bvalid) fail($sformatf("s_axi_bvalid high %s, a response of a write that the reset ended", when));
  if (s_axi_rvalid) fail($sformatf("s_axi_rvalid high %s, a response of a read that the reset ended", when));
  if (s_axi_awready || s_axi_wready || s_axi_arready) begin
    fail($sformatf("a ready high %s (awready %b, wready %b, arready %b)", when, s_axi_awready, s_axi_wready,
                   s_axi_arready));
  end
endtask

// A write and a read are either left waiting for bready and rready, or accepted at the edge that samples the reset.
// The handshake at that edge is an ERROR clear, which the core keeps across an AXI reset, so its loss is visible.
// With early_access the next write and read are offered in the first cycle after the reset ends.
task automatic axi_reset_case(int length, bit at_reset_edge, bit early_access, string note);
  logic [31:0] value;
  logic [31:0] data;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  value = $urandom;

  // both channels busy
  axi_tick();
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = at_reset_edge ? REG_ERROR : REG_LAYER;
  s_axi_wvalid = 1'b1;
  s_axi_wdata = at_reset_edge ? 32'h1 : value;
  s_axi_wstrb = 4'hF;
  s_axi_bready = 1'b0;
  s_axi_arvalid = 1'b1;
  s_axi_araddr = REG_STATUS;
  s_axi_rready = 1'b0;
  while (!s_axi_awready || !s_axi_arready) axi_tick();
  if (!at_reset_edge) begin
    axi_tick();
    drop_axi_inputs();
    repeat (2) axi_tick();
    if (!s_axi_bvalid || !s_axi_rvalid) fail($sformatf("%s: no responses waiting, so the case was not tested", note));
  end

  // reset of the given length
  axi_resets++;
  axi_quiet = 1'b1;
  axi_rst_n = 1'b0;
  for (int n = 1; n <= length; n++) begin
    axi_tick();
    drop_axi_inputs();
    check_axi_quiet($sformatf("%0d axi_clk cycles after axi_rst_n was sampled low (%s)", n, note));
  end
  axi_rst_n = 1'b1;
  axi_tick();
  write_response_hold = 1'b0;
  read_response_hold = 1'b0;
  axi_quiet = 1'b0;

  // a master out of reset takes any response offered, and may start at once
  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;
  for (int n = 1; n <= 3; n++) begin
    if (n > 1) axi_tick();
    if ((n == 1 && early_access) || (n == 3 && !early_access)) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_LAYER + 12'h4;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = REG_LAYER;
    end
    check_axi_quiet($sformatf("%0d axi_clk cycles after the AXI reset ended (%s)", n, note));
  end

  // the access completes normally
  fork
    begin
      while (!s_axi_awready) axi_tick();
      axi_tick();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      while (!s_axi_bvalid) axi_tick();
      write_response = s_axi_bresp;
      axi_tick();
    end
    begin
      while (!s_axi_arready) axi_tick();
      axi_tick();
      s_axi_arvalid = 1'b0;
      while (!s_axi_rvalid) axi_tick();
      data = s_axi_rdata;
      read_response = s_axi_rresp;
      axi_tick();
    end
  join
  s_axi_bready = 1'b0;
  s_axi_rready = 1'b0;
  if (write_response !== OKAY) fail($sformatf("%s: first write after the reset got bresp %b", note, write_response));
  if (read_response !== OKAY || data !== RESET_LAYER) begin
    fail($sformatf("%s: first read after the reset gave %h with rresp %b, expected LAYER[0] at reset", note, data,
                   read_response));
  end
  staged = reset_weights();
  committed = reset_weights();
  committed_seq = 1'b0;
  staged.layer[1] = value;
  check_staging($sformatf("after %s", note));
  if (at_reset_edge) expect_register(REG_ERROR, 32'h1, $sformatf("ERROR after a clear at the reset edge (%s)", note));
endtask

// the watchdog limits of these tests count from their start, since each may follow another test in its run
task automatic test_axi_reset_response();
  watchdog_cycles = cycle + 20000;

  // grid framing error bit 0, which only the ERROR clear can remove
  grid_send(PATTERN_INVERSE, 1, 0);
  ticks(4);
  expect_register(REG_ERROR, 32'h1, "ERROR after a one-beat frame");

  axi_reset_case(8, 1'b0, 1'b1, "eight-cycle reset, responses waiting");
  axi_reset_case(3, 1'b0, 1'b1, "three-cycle reset, responses waiting");
  axi_reset_case(8, 1'b1, 1'b1, "eight-cycle reset, handshakes at its first edge");
  axi_reset_case(3, 1'b1, 1'b1, "three-cycle reset, handshakes at its first edge");

  // A one-cycle reset is below the minimum length and leaves the readies free in the two cycles after it, so the
  // access waits until the leaves have acted.
  axi_reset_case(1, 1'b0, 1'b0, "one-cycle reset, responses waiting");
  axi_reset_case(1, 1'b1, 1'b0, "one-cycle reset, handshakes at its edge");

  // ordinary traffic afterwards
  write_expecting(OKAY, REG_ERROR, 32'h1);
  expect_register(REG_ERROR, 32'h0, "ERROR after the clear");
  stage_and_commit(make_weights(2, 3, 24, 250, 20, 20));
  check_staging("after the commit");
endtask

// back-to-back reads of one register until 24 cycles after the batch's best beat, each kept with its address edge
task automatic read_stream(logic [11:0] address, Batch batch, output longint edges [$], output logic [31:0] values [$]);
  longint accepted_at;
  bit taken;
  edges.delete();
  values.delete();
  axi_tick();
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  do begin
    // between edges, cycle already holds the number that the monitors give the coming edge
    taken = s_axi_arready;
    accepted_at = cycle;
    axi_tick();
    if (taken) begin
      if (!s_axi_rvalid) fail($sformatf("no read data after the address of 0x%03h was accepted", address));
      edges.push_back(accepted_at);
      values.push_back(s_axi_rdata);
    end
  end while (!taken || batch.best_cycle == 0 || cycle < batch.best_cycle + 24);
  s_axi_arvalid = 1'b0;
  axi_tick();
  s_axi_rready = 1'b0;
endtask

typedef struct {
  int          pass;
  int          parity;
  bit          status;
  int          offset;
  int          end_offset;
  logic [31:0] value;
} register_sample_t;

task automatic test_batch_grants();
  Batch long_batch;
  Batch short_batch;
  register_sample_t samples [$];
  longint edges [$];
  logic [31:0] values [$];
  bit seen_status [int];
  bit seen_grants [int];
  int previous [int];
  int plan [2];
  int parity;
  int step;
  int complete;
  int long_total;
  int short_total;
  int start;
  int lowest;
  bit growing;
  watchdog_cycles = cycle + 60000;
  stage_and_commit(make_weights(2, 3, 24, 250, 2, 2));
  load_grid(PATTERN_BASE);

  // A batch of 60-cell candidates ends while one of 20-cell candidates waits in the other buffer. STATUS and
  // BATCH_GRANTS are each read in three streams, one axi_clk cycle apart, so that every edge after the best beat is
  // read once for each register. The best beat falls on either phase of axi_clk, and passes go on until one phase has
  // had all six streams, which eleven passes always give.
  plan = '{0, 0};
  complete = -1;
  for (int pass = 0; complete < 0; pass++) begin
    long_batch = new($sformatf("60 cells, pass %0d", pass));
    short_batch = new($sformatf("20 cells, pass %0d", pass));
    for (int i = 0; i < 64; i++) begin
      long_batch.candidate[i] = one_segment(i % 8, 2, 2, 62, 2 + (7 * i) % 60);
      short_batch.candidate[i] = one_segment(i % 8, 2, 2, 22, 2 + (3 * i) % 20);
    end
    void'(prepared(long_batch));
    void'(prepared(short_batch));
    long_total = 0;
    short_total = 0;
    for (int i = 0; i < 64; i++) begin
      long_total += long_batch.cells(i);
      short_total += short_batch.cells(i);
    end
    if (long_total != 3840 || short_total != 1280) begin
      fail($sformatf("batches of %0d and %0d cells, expected 3840 and 1280", long_total, short_total));
    end
    cand_queue(long_batch);
    cand_queue(short_batch);

    // the best beat follows the last result beat by two cycles
    wait_results(long_batch, 64);
    parity = axi_clk;
    step = plan[parity];
    plan[parity]++;
    if (plan[parity] == 6) complete = parity;
    repeat (step % 3) axi_tick();
    read_stream((step < 3) ? REG_STATUS : REG_BATCH_GRANTS, short_batch, edges, values);
    foreach (edges[i]) begin
      samples.push_back('{pass, parity, step < 3, int'(edges[i] - long_batch.best_cycle),
                          int'(short_batch.best_cycle - long_batch.best_cycle), values[i]});
    end
  end

  // the next batch has started where STATUS bit 3 is set again
  start = 1000000;
  lowest = 1000000;
  foreach (samples[i]) begin
    if (samples[i].parity != complete || samples[i].offset < 2) continue;
    if (samples[i].offset < lowest) lowest = samples[i].offset;
    if (samples[i].status) seen_status[samples[i].offset] = 1'b1;
    else seen_grants[samples[i].offset] = 1'b1;
    if (samples[i].status && samples[i].value[3] && samples[i].offset < start) start = samples[i].offset;
  end
  if (start > 8) abort_bench("the next batch was not running 8 cycles after the best beat, so the case was not tested");
  for (int offset = lowest; offset <= start + 40; offset += 2) begin
    if (!seen_status.exists(offset) || !seen_grants.exists(offset)) begin
      fail($sformatf("STATUS or BATCH_GRANTS not read %0d cycles after the best beat", offset));
    end
  end

  // held after the first batch, 0 from the next batch's start, then its count, held again after it
  growing = 1'b0;
  foreach (samples[i]) begin
    register_sample_t sample;
    sample = samples[i];
    if (sample.status || sample.offset < 2) continue;
    if (sample.offset > sample.end_offset) begin
      if (sample.value != short_total) begin
        fail($sformatf("BATCH_GRANTS %0d after the batch of %0d cells ended, expected its total held", sample.value,
                       short_total));
      end
    end else if (sample.parity != complete) begin
      continue;
    end else if (sample.offset < start) begin
      if (sample.value != long_total) begin
        fail($sformatf("BATCH_GRANTS %0d %0d cycles after the best beat, before the next batch starts, expected %0d",
                       sample.value, sample.offset, long_total));
      end
    end else begin
      if (sample.value == long_total) begin
        fail($sformatf("BATCH_GRANTS %0d %0d cycles after the best beat: the previous total while the next batch runs",
                       sample.value, sample.offset));
      end else if (sample.value > short_total || (sample.offset == start && sample.value != 0)) begin
        fail($sformatf("BATCH_GRANTS %0d %0d cycles after the best beat, while STATUS shows the next batch running",
                       sample.value, sample.offset));
      end
      if (previous.exists(sample.pass) && sample.value < previous[sample.pass]) begin
        fail($sformatf("BATCH_GRANTS fell from %0d to %0d while a batch runs", previous[sample.pass], sample.value));
      end
      previous[sample.pass] = sample.value;
      if (sample.value > 0 && sample.value < short_total) growing = 1'b1;
    end
  end
  if (!growing) fail("BATCH_GRANTS never showed the running batch's count between 0 and its total");
endtask
