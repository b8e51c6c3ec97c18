`timescale 1ns / 1ps

module tci_part_tb;

  localparam int LATENCY = 8;
  localparam int PEAK_COST = 255 * 255 + 255 * 255 * 255;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   req_valid = '0;
  logic [31:0]  req_addr = '0;
  logic [11:0]  req_cell = '0;
  logic [3:0]   rsp_valid;
  logic [95:0]  rsp_cost;
  logic [3:0]   rsp_block;
  logic         gw_valid = 1'b0;
  logic [1:0]   gw_bank = '0;
  logic [7:0]   gw_addr = '0;
  logic [127:0] gw_data = '0;
  logic         cfg_valid = 1'b0;
  logic [2:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tci_part dut (.*);

  // bench state
  real      period_ns = 1.0;
  int       seed = 1;
  int       errors = 0;
  longint   cycle = 0;
  longint   watchdog_cycles = 20000;
  bit       checking = 1'b0;
  bit       leaf_rst_n = 1'b1;
  int       quiet_layer = -1;
  int       gw_percent = 0;

  // reference contents
  logic [31:0]  weights [8];
  logic [31:0]  planned [8];
  logic [127:0] grid [4][256];
  logic [7:0]   edge_addr [4][8];

  // expected responses, one slot per issue cycle modulo 16
  typedef struct {
    bit          valid;
    longint      issued;
    logic [7:0]  addr;
    logic [2:0]  position;
    logic [15:0] value;
    logic [31:0] word;
  } response_t;

  response_t expected [16][4];

  // coverage
  bit covered_cell [4][8][8];
  int checked = 0;
  int full_cycles = 0;
  int blocking = 0;
  int passing = 0;
  int at_limit = 0;
  int short_of_safe = 0;
  int beyond_safe = 0;
  int at_safe = 0;
  int peak = 0;
  int late_weight = 0;
  int collisions = 0;
  int dropped = 0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // reference cost
  function automatic int cell_cost(logic [31:0] word, logic [15:0] value);
    int shortfall = int'(word[23:16]) - int'(value[7:0]);
    if (shortfall < 0) shortfall = 0;
    return int'(word[7:0]) * int'(value[15:8]) + int'(word[15:8]) * shortfall * shortfall;
  endfunction

  function automatic bit cell_blocks(logic [31:0] word, logic [15:0] value);
    return value[15:8] > word[31:24];
  endfunction

  // stimulus for the current cycle
  function automatic void request(int bank, logic [7:0] addr, logic [2:0] position);
    response_t entry;
    req_valid[bank] = 1'b1;
    req_addr[8*bank +: 8] = addr;
    req_cell[3*bank +: 3] = position;
    entry.valid = 1'b1;
    entry.issued = cycle;
    entry.addr = addr;
    entry.position = position;
    entry.value = grid[bank][addr][16*position +: 16];
    entry.word = weights[addr[7:5]];
    expected[cycle % 16][bank] = entry;
  endfunction

  function automatic void grid_write(int bank, logic [7:0] addr, logic [127:0] data);
    gw_valid = 1'b1;
    gw_bank = 2'(bank);
    gw_addr = addr;
    gw_data = data;
  endfunction

  function automatic void weight_write(int layer, logic [31:0] word);
    cfg_valid = 1'b1;
    cfg_addr = 3'(layer);
    cfg_data = word;
  endfunction

  function automatic logic [127:0] random_patch();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // model of the transfers of this cycle
  function automatic void drop_in_flight();
    for (int slot = 0; slot < 16; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (expected[slot][bank].valid && expected[slot][bank].issued >= cycle - (LATENCY - 1)) begin
          expected[slot][bank].valid = 1'b0;
          dropped++;
        end
      end
    end
  endfunction

  // A request sampled in the cycle of the write takes the new word, and every older request in flight keeps the old
  // one.
  function automatic void commit_weight(logic [2:0] layer, logic [31:0] word);
    weights[layer] = word;
    for (int slot = 0; slot < 16; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (expected[slot][bank].valid && expected[slot][bank].addr[7:5] == layer) begin
          longint age = cycle - expected[slot][bank].issued;
          if (age == 0) begin
            expected[slot][bank].word = word;
          end else if (age == 1) begin
            late_weight++;
          end
        end
      end
    end
  endfunction

  function automatic void check_collision();
    logic [7:0] read_addr = req_addr[8*gw_bank +: 8];
    if (!gw_valid || !req_valid[gw_bank]) return;
    if (read_addr != gw_addr) begin
      fail($sformatf("stimulus: grid write and request to SRAM %0d at different words", gw_bank));
    end
    collisions++;
  endfunction

  function automatic void check_responses();
    int slot = int'((cycle - LATENCY + 16) % 16);
    bit all_four = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      response_t entry = expected[slot][bank];
      bit wanted = entry.valid && entry.issued == cycle - LATENCY;
      int cost;
      bit block;
      expected[slot][bank].valid = 1'b0;
      if (!checking) continue;
      if (rsp_valid[bank] !== wanted) begin
        if (wanted) fail($sformatf("SRAM %0d: no response to the request of cycle %0d", bank, entry.issued));
        else fail($sformatf("SRAM %0d: rsp_valid is %b with no request %0d cycles earlier", bank, rsp_valid[bank],
                            LATENCY));
        all_four = 1'b0;
        continue;
      end
      if (!wanted) begin
        all_four = 1'b0;
        continue;
      end
      cost = cell_cost(entry.word, entry.value);
      block = cell_blocks(entry.word, entry.value);
      if (rsp_cost[24*bank +: 24] !== 24'(cost) || rsp_block[bank] !== block) begin
        fail({$sformatf("SRAM %0d: request of cycle %0d (word %02h, cell %0d = %04h, layer word %08h)", bank,
                        entry.issued, entry.addr, entry.position, entry.value, entry.word),
              $sformatf(" gives cost %0d block %b, expected %0d block %b", rsp_cost[24*bank +: 24], rsp_block[bank],
                        cost, block)});
        continue;
      end

      checked++;
      covered_cell[bank][entry.addr[7:5]][entry.position] = 1'b1;
      if (block) blocking++;
      else passing++;
      if (entry.value[15:8] == entry.word[31:24]) at_limit++;
      if (entry.value[7:0] < entry.word[23:16]) short_of_safe++;
      if (entry.value[7:0] > entry.word[23:16]) beyond_safe++;
      if (entry.value[7:0] == entry.word[23:16]) at_safe++;
      if (cost == PEAK_COST) peak++;
    end
    if (checking && all_four) full_cycles++;
  endfunction

  // end of a cycle: garbage on idle buses, model update, then the responses of the next cycle
  task automatic next_cycle();
    for (int bank = 0; bank < 4; bank++) begin
      if (!req_valid[bank]) begin
        req_addr[8*bank +: 8] = 8'($urandom);
        req_cell[3*bank +: 3] = 3'($urandom);
      end
    end
    if (!gw_valid) begin
      gw_bank = 2'($urandom);
      gw_addr = 8'($urandom);
      gw_data = random_patch();
    end
    if (!cfg_valid) begin
      cfg_addr = 3'($urandom);
      cfg_data = $urandom;
    end

    if (!leaf_rst_n) begin
      drop_in_flight();
      checking = 1'b1;
    end else begin
      check_collision();
      if (gw_valid) grid[gw_bank][gw_addr] = gw_data;
      if (cfg_valid) commit_weight(cfg_addr, cfg_data);
    end
    leaf_rst_n = rst_n;

    @(negedge clk);
    check_responses();
    req_valid = '0;
    gw_valid = 1'b0;
    cfg_valid = 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) next_cycle();
  endtask

  task automatic reset_partition(int length);
    rst_n = 1'b0;
    idle(length);
    rst_n = 1'b1;
  endtask

  function automatic void shuffle(ref int list [$]);
    for (int index = list.size() - 1; index > 0; index--) begin
      int other = $urandom_range(index);
      int held = list[index];
      list[index] = list[other];
      list[other] = held;
    end
  endfunction

  // random requests on each SRAM, and grid writes to a free SRAM
  function automatic void random_requests(int percent, int skip_bank = -1);
    int free [$];
    for (int bank = 0; bank < 4; bank++) begin
      int layer;
      if (bank == skip_bank || $urandom_range(99) >= percent) begin
        free.push_back(bank);
        continue;
      end
      do layer = $urandom_range(7); while (layer == quiet_layer);
      request(bank, {3'(layer), 5'($urandom)}, 3'($urandom));
    end
    if (skip_bank < 0 && free.size() > 0 && $urandom_range(99) < gw_percent) begin
      grid_write(free[$urandom_range(free.size() - 1)], 8'($urandom), random_patch());
    end
  endfunction

  task automatic traffic(int cycles, int percent);
    repeat (cycles) begin
      random_requests(percent);
      next_cycle();
    end
  endtask

  // weight sets
  function automatic byte unsigned distinct_byte(ref bit [255:0] used, input int top);
    int value;
    do value = $urandom_range(top); while (used[value]);
    used[value] = 1'b1;
    return byte'(value);
  endfunction

  function automatic void plan_weights();
    bit [255:0] used_occ = '0;
    bit [255:0] used_clr = '0;
    bit [255:0] used_safe = '0;
    bit [255:0] used_limit = '0;
    int peak_layer = $urandom_range(7);
    for (int layer = 0; layer < 8; layer++) begin
      if (layer == peak_layer) begin
        planned[layer][23:0] = 24'hFFFFFF;
      end else begin
        planned[layer][7:0] = distinct_byte(used_occ, 254);
        planned[layer][15:8] = distinct_byte(used_clr, 254);
        planned[layer][23:16] = distinct_byte(used_safe, 254);
      end
      planned[layer][31:24] = distinct_byte(used_limit, 255);
    end
  endfunction

  // a layer may get a throwaway word just before its own
  task automatic load_weights();
    int order [$];
    for (int layer = 0; layer < 8; layer++) order.push_back(layer);
    shuffle(order);
    foreach (order[index]) begin
      if ($urandom_range(1)) begin
        weight_write(order[index], $urandom);
        next_cycle();
      end
      weight_write(order[index], planned[order[index]]);
      next_cycle();
      idle($urandom_range(2));
    end
  endtask

  // grid contents
  task automatic load_grid();
    int order [$];
    for (int index = 0; index < 1024; index++) order.push_back(index);
    shuffle(order);
    foreach (order[index]) begin
      grid_write(order[index] / 256, 8'(order[index] % 256), random_patch());
      next_cycle();
      if ($urandom_range(3) == 0) idle($urandom_range(1, 3));
    end
  endtask

  // one word per SRAM and layer with cells at and around the layer's limits
  task automatic write_edge_words();
    for (int bank = 0; bank < 4; bank++) begin
      for (int layer = 0; layer < 8; layer++) begin
        logic [7:0]   limit = weights[layer][31:24];
        logic [7:0]   safe = weights[layer][23:16];
        logic [15:0]  cells [8];
        logic [127:0] patch;
        int           turn = $urandom_range(7);
        cells[0] = {limit, safe};
        cells[1] = {limit == 8'hFF ? limit : limit + 8'd1, safe == 8'h00 ? safe : safe - 8'd1};
        cells[2] = {8'hFF, 8'h00};
        cells[3] = {8'h00, 8'hFF};
        cells[4] = {limit == 8'h00 ? limit : limit - 8'd1, safe == 8'hFF ? safe : safe + 8'd1};
        for (int position = 5; position < 8; position++) cells[position] = 16'($urandom);
        for (int position = 0; position < 8; position++) patch[16*((position + turn) % 8) +: 16] = cells[position];
        edge_addr[bank][layer] = {3'(layer), 5'($urandom)};
        grid_write(bank, edge_addr[bank][layer], patch);
        next_cycle();
        idle($urandom_range(1));
      end
    end
  endtask

  // request sequences
  task automatic sweep_single();
    int order [$];
    for (int index = 0; index < 256; index++) order.push_back(index);
    shuffle(order);
    foreach (order[index]) begin
      int bank = order[index] / 64;
      int layer = (order[index] / 8) % 8;
      request(bank, edge_addr[bank][layer], 3'(order[index] % 8));
      next_cycle();
      idle($urandom_range(2));
    end
  endtask

  task automatic sweep_burst(bit edge_words);
    for (int step = 0; step < 64; step++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int index = (step + 19 * bank) % 64;
        logic [7:0] addr = edge_words ? edge_addr[bank][index / 8] : {3'(index / 8), 5'($urandom)};
        request(bank, addr, 3'(index % 8));
      end
      next_cycle();
    end
  endtask

  // a grid write and a request to the same word in one cycle, then a request in the next cycle
  task automatic collide();
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] addr = 8'($urandom);
      request(bank, addr, 3'($urandom));
      grid_write(bank, addr, random_patch());
      next_cycle();
      request(bank, addr, 3'($urandom));
      next_cycle();
      idle($urandom_range(3));
    end
  endtask

  // One layer at a time is rewritten in traffic. The layer gets no request for six cycles, then one in
  // the cycle before its write, which must already use the new word.
  task automatic rewrite_in_traffic(int percent);
    int order [$];
    for (int layer = 0; layer < 8; layer++) order.push_back(layer);
    shuffle(order);
    foreach (order[index]) begin
      int bank = $urandom_range(3);
      quiet_layer = order[index];
      traffic(LATENCY - 2, percent);
      quiet_layer = -1;
      random_requests(percent, bank);
      request(bank, {3'(order[index]), 5'($urandom)}, 3'($urandom));
      next_cycle();
      weight_write(order[index], planned[order[index]]);
      traffic(1 + $urandom_range(4), percent);
    end
  endtask

  // Core reset in traffic. The partition's reset leaf is its own input register, so transfers are lost
  // from the cycle after rst_n falls up to the first cycle with rst_n high, and every request whose
  // response is not yet at rsp_ when the leaf acts is lost too.
  task automatic reset_in_traffic(int length);
    int         lost_bank = $urandom_range(3);
    int         kept_bank = (lost_bank + 1 + $urandom_range(2)) % 4;
    logic [7:0] lost_addr = 8'($urandom);
    logic [7:0] kept_addr = 8'($urandom);
    int         lost_layer = $urandom_range(7);
    int         kept_layer = (lost_layer + 1 + $urandom_range(6)) % 8;

    traffic($urandom_range(LATENCY, 2 * LATENCY), 100);

    rst_n = 1'b0;
    repeat (length) begin
      random_requests(80);
      next_cycle();
    end
    rst_n = 1'b1;

    random_requests(80, lost_bank);
    grid_write(lost_bank, lost_addr, random_patch());
    weight_write(lost_layer, $urandom);
    next_cycle();

    random_requests(80, kept_bank);
    grid_write(kept_bank, kept_addr, random_patch());
    weight_write(kept_layer, $urandom);
    next_cycle();

    request(lost_bank, lost_addr, 3'($urandom));
    request(kept_bank, kept_addr, 3'($urandom));
    next_cycle();
    request(kept_bank, kept_addr, 3'($urandom));
    request(lost_bank, {3'(lost_layer), 5'($urandom)}, 3'($urandom));
    next_cycle();
    traffic(3 * LATENCY, 80);
  endtask

  function automatic void check_coverage();
    int holes = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int layer = 0; layer < 8; layer++) begin
        for (int position = 0; position < 8; position++) begin
          if (!covered_cell[bank][layer][position]) holes++;
        end
      end
    end
    $display("checked %0d responses, %0d cycles with all four SRAMs, %0d lost to resets", checked, full_cycles,
             dropped);
    $display("blocking %0d, not blocking %0d, occupancy at limit %0d", blocking, passing, at_limit);
    $display("clearance below D_safe %0d, above %0d, equal %0d, peak cost %0d", short_of_safe, beyond_safe, at_safe,
             peak);
    $display("requests one cycle before a weight write, on the old word %0d, grid write collisions %0d", late_weight, collisions);
    if (holes != 0) fail($sformatf("coverage: %0d SRAM, layer and cell combinations not checked", holes));
    if (full_cycles < 64) fail("coverage: too few cycles with responses on all four SRAMs");
    if (blocking == 0 || passing == 0 || at_limit == 0) fail("coverage: occupancy limit not reached on both sides");
    if (short_of_safe == 0 || beyond_safe == 0 || at_safe == 0) fail("coverage: D_safe not reached on both sides");
    if (peak == 0) fail("coverage: peak cost not checked");
    if (late_weight == 0 || collisions == 0 || dropped == 0) fail("coverage: a directed case did not run");
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (expected[slot, bank]) expected[slot][bank].valid = 1'b0;
    foreach (covered_cell[bank, layer, position]) covered_cell[bank][layer][position] = 1'b0;
    reset_partition(3);
    idle(2);

    // first weight set and grid
    plan_weights();
    load_weights();
    load_grid();
    write_edge_words();
    sweep_single();
    sweep_burst(1'b1);
    sweep_burst(1'b0);
    collide();
    gw_percent = 10;
    traffic(300, 50);
    traffic(100, 100);

    // second set, written with no request in flight
    gw_percent = 0;
    idle(LATENCY);
    plan_weights();
    load_weights();
    write_edge_words();
    sweep_burst(1'b1);
    sweep_single();
    gw_percent = 10;
    traffic(300, 70);

    // third set, written in traffic
    plan_weights();
    rewrite_in_traffic(70);
    gw_percent = 0;
    write_edge_words();
    sweep_burst(1'b1);
    traffic(200, 80);

    // core resets keep the weights and the grid
    reset_in_traffic(1);
    reset_in_traffic(1);
    reset_in_traffic($urandom_range(2, 6));
    sweep_single();

    idle(LATENCY + 2);
    check_coverage();
    finish_bench();
  end

endmodule
