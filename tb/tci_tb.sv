`timescale 1ns / 1ps

module tci_tb;

  `include "tci_tb_model.svh"

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_EGO = 12'h010;
  localparam logic [11:0] REG_LAYER = 12'h020;
  localparam logic [11:0] REG_BATCH_COUNT = 12'h040;
  localparam logic [11:0] REG_BATCH_CYCLES = 12'h044;
  localparam logic [11:0] REG_BATCH_GRANTS = 12'h048;
  localparam logic [11:0] REG_LATENCY = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h54434901;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int LATENCY_CYCLES = 11;
  localparam int RESET_LENGTH = 3;
  localparam int RESET_LEAF_CYCLES = 3;

  // The probe's result beat trails the empty candidate's by the bank's grant-to-cost latency plus 4 cycles of fetch
  // and walk start, which no bank changes.
  localparam int PROBE_EXTRA_CYCLES = 4;

  // ports
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         grid_valid = 1'b0;
  logic         grid_ready;
  logic         grid_last = 1'b0;
  logic [127:0] grid_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic         cand_last = 1'b0;
  logic [127:0] cand_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tci_top dut (.*);

  // bench state
  real      period_ns = 1.0;
  string    test_name = "workload";
  int       seed = 1;
  int       errors = 0;
  longint   cycle = 0;
  longint   watchdog_cycles = 400000;
  bit       monitor_on = 1'b0;
  bit       ignore_results = 1'b0;
  bit       axi_quiet = 1'b0;
  bit       sender_abort = 1'b0;
  bit       axi_abort = 1'b0;
  int       axi_resets = 0;
  Batch     pending [$];
  Batch     finished [$];
  int       batches_done = 0;
  int       batch_count_model = 0;
  bit       batch_active = 1'b0;
  bit       grid_frame_active = 1'b0;
  int       grid_accepted = 0;
  int       grid_sent = 0;
  int       cand_accepted = 0;
  longint   cand_cycle = 0;
  bit       cand_last_taken = 1'b0;
  int       results_accepted = 0;
  longint   last_grid_cycle = 0;
  bit       result_hold = 1'b0;
  logic [63:0] result_hold_data = '0;
  bit       write_response_hold = 1'b0;
  bit       read_response_hold = 1'b0;
  logic [31:0] read_hold_data = '0;
  logic [1:0]  write_hold_response = '0;
  logic [1:0]  read_hold_response = '0;

  // model of the register side
  weights_t staged;
  weights_t committed;
  bit       committed_seq = 1'b0;
  int       grid_pattern = PATTERN_BASE;
  bit       grid_seq = 1'b0;

  // result port backpressure
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STRETCH} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int       ready_percent = 50;

  // clocks: axi_clk rises on every second rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_bench(string message);
    fail(message);
    finish_bench();
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // inputs change on the falling edge of clk, away from every sampling edge
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic ticks(int count);
    repeat (count) @(negedge clk);
  endtask

  // the falling edge of clk just before a rising edge of axi_clk
  task automatic axi_tick();
    do @(negedge clk); while (axi_clk);
  endtask

  // result port, checks against the model
  function automatic void take_result(logic [63:0] beat);
    Batch batch;
    int index;
    logic [63:0] expected;
    if (pending.size() == 0) begin
      fail($sformatf("result beat with no batch expected: %s", beat_text(beat)));
      return;
    end
    batch = pending[0];
    if (batch.chosen < 0) begin
      batch.chosen = 0;
      for (int a = 0; a < batch.options; a++) begin
        if (batch.weight_seq[a] == beat[43]) batch.chosen = a;
      end
    end
    if (!beat[41]) begin
      index = beat[37:32];
      if (batch.seen[index]) fail($sformatf("%s: candidate %0d reported twice", batch.name, index));
      batch.seen[index] = 1'b1;
      batch.count++;
      batch.result_cycle[index] = cycle;
      expected = batch.expected(index, batch_count_model);
      if (beat !== expected) begin
        fail($sformatf("%s: result %0d\n  got      %s\n  expected %s", batch.name, index, beat_text(beat),
                       beat_text(expected)));
      end
    end else begin
      if (batch.count != 64) fail($sformatf("%s: best beat after %0d result beats", batch.name, batch.count));
      expected = batch.expected_best(batch_count_model);
      if (beat !== expected) begin
        fail($sformatf("%s: best beat\n  got      %s\n  expected %s", batch.name, beat_text(beat),
                       beat_text(expected)));
      end
      batch.best_cycle = cycle;
      void'(pending.pop_front());
      finished.push_back(batch);
      batches_done++;
      batch_count_model++;
    end
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      if (res_valid && res_ready) begin
        results_accepted++;
        if (grid_frame_active) fail("result beat accepted during a grid frame");
        batch_active = !res_data[41];
        if (!ignore_results) take_result(res_data);
      end
      if (result_hold && !ignore_results && (!res_valid || res_data !== result_hold_data)) begin
        fail("res_valid or res_data changed before the beat was accepted");
      end
      result_hold = res_valid && !res_ready;
      result_hold_data = res_data;
      if (grid_valid && grid_ready) begin
        if (batch_active) fail("grid beat accepted while a batch runs");
        grid_frame_active = !grid_last;
        grid_accepted++;
        last_grid_cycle = cycle;
      end
      if (cand_valid && cand_ready) begin
        if (cand_last_taken) fail("candidate beat accepted in the cycle after a last beat");
        cand_accepted++;
        cand_cycle = cycle;
      end
      cand_last_taken = cand_valid && cand_ready && cand_last;
    end
  end

  // register map by word
  typedef enum int {WORD_UNDEFINED, WORD_READ_ONLY, WORD_WRITABLE} word_kind_t;

  function automatic word_kind_t word_kind(logic [11:0] address);
    /* verilator no_inline_task */
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == REG_ERROR || word == REG_COMMIT || word == REG_EGO) return WORD_WRITABLE;
    if (word >= REG_LAYER && word < REG_LAYER + 12'h20) return WORD_WRITABLE;
    if (word == REG_ID || word == REG_STATUS) return WORD_READ_ONLY;
    if (word == REG_BATCH_COUNT || word == REG_BATCH_CYCLES || word == REG_BATCH_GRANTS) return WORD_READ_ONLY;
    if (word >= REG_LATENCY && word < REG_LATENCY + 12'h40) return WORD_READ_ONLY;
    return WORD_UNDEFINED;
  endfunction

  function automatic logic [1:0] expected_response(logic [11:0] address, bit write);
    /* verilator no_inline_task */
    if (write) return (word_kind(address) == WORD_WRITABLE) ? OKAY : SLVERR;
    return (word_kind(address) == WORD_UNDEFINED) ? SLVERR : OKAY;
  endfunction

  // AXI protocol checks, with the response expected for each accepted address
  logic [1:0] write_expected [$];
  logic [1:0] read_expected [$];
  int         write_errors_seen = 0;
  int         read_errors_seen = 0;

  always @(posedge axi_clk) begin
    if (monitor_on) begin
      if (!s_axi_bvalid && s_axi_bresp !== OKAY) fail($sformatf("bresp %b while bvalid is low", s_axi_bresp));
      if (!s_axi_rvalid && s_axi_rresp !== OKAY) fail($sformatf("rresp %b while rvalid is low", s_axi_rresp));
    end
    if (monitor_on && !axi_quiet) begin
      if (s_axi_awready != s_axi_wready) fail("awready and wready differ");
      if (s_axi_awvalid && s_axi_awready && s_axi_bvalid) fail("write accepted while a response is pending");
      if (write_response_hold && (!s_axi_bvalid || s_axi_bresp !== write_hold_response)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (read_response_hold && (!s_axi_rvalid || s_axi_rdata !== read_hold_data)) begin
        fail("rvalid or rdata changed before rready");
      end
      if (read_response_hold && s_axi_rresp !== read_hold_response) fail("rresp changed before rready");
      if (s_axi_rvalid && s_axi_rresp === SLVERR && s_axi_rdata !== 32'd0) begin
        fail($sformatf("rdata %h with SLVERR", s_axi_rdata));
      end

      if (s_axi_bvalid && s_axi_bready) begin
        if (write_expected.size() == 0) begin
          fail("write response with no write accepted");
        end else begin
          if (s_axi_bresp !== write_expected[0]) begin
            fail($sformatf("bresp %b, expected %b", s_axi_bresp, write_expected[0]));
          end
          void'(write_expected.pop_front());
        end
        if (s_axi_bresp === SLVERR) write_errors_seen++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (read_expected.size() == 0) begin
          fail("read response with no read accepted");
        end else begin
          if (s_axi_rresp !== read_expected[0]) begin
            fail($sformatf("rresp %b, expected %b", s_axi_rresp, read_expected[0]));
          end
          void'(read_expected.pop_front());
        end
        if (s_axi_rresp === SLVERR) read_errors_seen++;
      end
      if (s_axi_awvalid && s_axi_awready) write_expected.push_back(expected_response(s_axi_awaddr, 1'b1));
      if (s_axi_arvalid && s_axi_arready) read_expected.push_back(expected_response(s_axi_araddr, 1'b0));
    end else begin
      write_expected.delete();
      read_expected.delete();
    end
    write_response_hold = s_axi_bvalid && !s_axi_bready;
    read_response_hold = s_axi_rvalid && !s_axi_rready;
    read_hold_data = s_axi_rdata;
    write_hold_response = s_axi_bresp;
    read_hold_response = s_axi_rresp;
  end

  // result backpressure
  initial begin
    int hold_left;
    bit level;
    hold_left = 0;
    level = 1'b1;
    forever begin
      tick();
      case (ready_mode)
        READY_HIGH:   res_ready = 1'b1;
        READY_LOW:    res_ready = 1'b0;
        READY_RANDOM: res_ready = $urandom_range(99) < ready_percent;
        default: begin
          if (hold_left == 0) begin
            level = $urandom_range(1);
            hold_left = $urandom_range(300, 1);
          end
          hold_left--;
          res_ready = level;
        end
      endcase
    end
  end

  // AXI4-Lite master: one process per channel takes requests in order, so the tests stay small
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          delay;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int           writes_requested = 0;
  int           writes_done = 0;
  int           reads_requested = 0;
  int           reads_done = 0;
  logic [31:0]  read_results [int];
  logic [1:0]   read_responses [int];
  logic [1:0]   write_responses [int];
  logic [1:0]   last_write_response = OKAY;
  logic [1:0]   last_read_response = OKAY;

  initial begin
    axi_request_t request;
    bit address_done;
    bit data_done;
    forever begin
      axi_tick();
      if (axi_abort) begin
        write_requests.delete();
        writes_done = writes_requested;
      end else if (write_requests.size() != 0) begin
        request = write_requests.pop_front();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = request.address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
        s_axi_bready = (request.delay == 0);
        while (!axi_abort && (s_axi_awvalid || s_axi_wvalid)) begin
          address_done = s_axi_awvalid && s_axi_awready;
          data_done = s_axi_wvalid && s_axi_wready;
          axi_tick();
          if (address_done) s_axi_awvalid = 1'b0;
          if (data_done) s_axi_wvalid = 1'b0;
        end
        while (!axi_abort && !s_axi_bvalid) axi_tick();
        for (int n = 0; n < request.delay && !axi_abort; n++) axi_tick();
        if (!axi_abort) begin
          s_axi_bready = 1'b1;
          write_responses[writes_done + 1] = s_axi_bresp;
          axi_tick();
          s_axi_bready = 1'b0;
        end
        writes_done++;
      end
    end
  end

  initial begin
    axi_request_t request;
    forever begin
      axi_tick();
      if (axi_abort) begin
        read_requests.delete();
        reads_done = reads_requested;
      end else if (read_requests.size() != 0) begin
        request = read_requests.pop_front();
        s_axi_arvalid = 1'b1;
        s_axi_araddr = request.address;
        s_axi_rready = (request.delay == 0);
        while (!axi_abort && !s_axi_arready) axi_tick();
        if (!axi_abort) axi_tick();
        s_axi_arvalid = 1'b0;
        while (!axi_abort && !s_axi_rvalid) axi_tick();
        for (int n = 0; n < request.delay && !axi_abort; n++) axi_tick();
        if (!axi_abort) begin
          s_axi_rready = 1'b1;
          read_results[reads_done + 1] = s_axi_rdata;
          read_responses[reads_done + 1] = s_axi_rresp;
          axi_tick();
          s_axi_rready = 1'b0;
        end
        reads_done++;
      end
    end
  end

  // requests by ticket
  // A response lost to an AXI reset reads as OKAY with data 0, because the aborted master never samples it.
  function automatic int write_queue(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                     int bready_delay = 0);
    write_requests.push_back('{address, data, strobe, bready_delay});
    writes_requested++;
    return writes_requested;
  endfunction

  function automatic int read_queue(logic [11:0] address, int rready_delay = 0);
    read_requests.push_back('{address, 32'd0, 4'd0, rready_delay});
    reads_requested++;
    return reads_requested;
  endfunction

  task automatic write_wait(int ticket, output logic [1:0] response);
    while (writes_done < ticket) tick();
    response = write_responses.exists(ticket) ? write_responses[ticket] : OKAY;
    write_responses.delete(ticket);
  endtask

  task automatic read_wait(int ticket, output logic [31:0] data, output logic [1:0] response);
    while (reads_done < ticket) tick();
    data = read_results.exists(ticket) ? read_results[ticket] : 32'd0;
    response = read_responses.exists(ticket) ? read_responses[ticket] : OKAY;
    read_results.delete(ticket);
    read_responses.delete(ticket);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int bready_delay = 0);
    write_wait(write_queue(address, data, strobe, bready_delay), last_write_response);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input int rready_delay = 0);
    read_wait(read_queue(address, rready_delay), data, last_read_response);
  endtask

  task automatic write_expecting(logic [1:0] response, logic [11:0] address, logic [31:0] data,
                                 logic [3:0] strobe = 4'hF, int bready_delay = 0);
    axi_write(address, data, strobe, bready_delay);
    if (last_write_response !== response) begin
      fail($sformatf("write of %h to 0x%03h (strobe %b) got bresp %b, expected %b", data, address, strobe,
                     last_write_response, response));
    end
  endtask

  task automatic expect_read_error(logic [11:0] address, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (last_read_response !== SLVERR || data !== 32'd0) begin
      fail($sformatf("%s (0x%03h) reads %h with rresp %b, expected 0 with SLVERR", name, address, data,
                     last_read_response));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name,
                                 logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h (mask %h)", name, address, data, value, mask));
    end
    if (last_read_response !== OKAY) begin
      fail($sformatf("%s (0x%03h) read with rresp %b", name, address, last_read_response));
    end
  endtask

  function automatic logic [31:0] status_value(bit valid, bit grid_sequence, bit weight_sequence, bit running,
                                               bit frame, int full);
    /* verilator no_inline_task */
    return {25'd0, 2'(full), frame, running, weight_sequence, grid_sequence, valid};
  endfunction

  // weights and commit; a reset in the middle ends the sequence
  task automatic stage(weights_t weights);
    int resets;
    resets = axi_resets;
    for (int l = 0; l < 9; l++) begin
      axi_write((l < 8) ? REG_LAYER + 12'(4 * l) : REG_EGO,
                (l < 8) ? weights.layer[l] : {18'd0, weights.ego_y, 2'd0, weights.ego_x});
      if (axi_resets != resets) return;
    end
    staged = weights;
  endtask

  task automatic commit();
    axi_write(REG_COMMIT, 32'd1);
    committed = staged;
    committed_seq = !committed_seq;
  endtask

  task automatic stage_and_commit(weights_t weights);
    stage(weights);
    commit();
  endtask

  // grid port; after a core reset the sender restarts at beat 0
  typedef struct {
    int pattern;
    int beats;
    int last_at;
  } grid_request_t;

  grid_request_t grid_requests [$];
  int            grid_requested = 0;
  int            grid_done = 0;

  initial begin
    grid_request_t request;
    forever begin
      tick();
      if (sender_abort) begin
        grid_requests.delete();
        grid_done = grid_requested;
      end
      while (grid_requests.size() != 0) begin
        request = grid_requests.pop_front();
        for (int n = 0; n < request.beats && !sender_abort; n++) begin
          grid_valid = 1'b1;
          grid_data = grid_patch(request.pattern, n % 4096);
          grid_last = (n == request.last_at);
          while (!grid_ready && !sender_abort) tick();
          tick();
          if (!sender_abort) grid_sent++;
        end
        grid_valid = 1'b0;
        grid_last = 1'b0;
        grid_done++;
      end
    end
  end

  task automatic grid_send(int pattern, int beats = 4096, int last_at = 4095, bit wait_done = 1'b1);
    int ticket;
    grid_requests.push_back('{pattern, beats, last_at});
    grid_requested++;
    ticket = grid_requested;
    while (wait_done && grid_done < ticket) tick();
  endtask

  task automatic load_grid(int pattern);
    grid_send(pattern);
    grid_pattern = pattern;
    grid_seq = !grid_seq;
  endtask

  // candidate port; a complete batch is expected once its last beat is sent
  typedef struct {
    int beats;
    int last_at;
    bit expect_results;
    int gap_percent;
  } cand_request_t;

  cand_request_t cand_requests [$];
  Batch          cand_batches [$];
  int            cand_requested = 0;
  int            cand_done = 0;

  initial begin
    cand_request_t request;
    Batch batch;
    forever begin
      tick();
      if (sender_abort) begin
        cand_requests.delete();
        cand_batches.delete();
        cand_done = cand_requested;
      end
      while (cand_requests.size() != 0) begin
        request = cand_requests.pop_front();
        batch = cand_batches.pop_front();
        for (int n = 0; n < request.beats && !sender_abort; n++) begin
          while (request.gap_percent > 0 && $urandom_range(99) < request.gap_percent) begin
            cand_valid = 1'b0;
            tick();
          end
          cand_valid = 1'b1;
          cand_data = batch.beat(n);
          cand_last = (n == request.last_at);
          while (!cand_ready && !sender_abort) tick();
          tick();
        end
        cand_valid = 1'b0;
        cand_last = 1'b0;
        if (request.expect_results && !sender_abort) pending.push_back(batch);
        cand_done++;
      end
    end
  end

  // batches queued together are sent back to back, the next first beat in the cycle after a last beat
  task automatic cand_queue(Batch batch, int beats = 128, int last_at = 127, bit expect_results = 1'b1,
                            int gap_percent = 0);
    cand_requests.push_back('{beats, last_at, expect_results, gap_percent});
    cand_batches.push_back(batch);
    cand_requested++;
  endtask

  task automatic cand_send(Batch batch, int beats = 128, int last_at = 127, bit expect_results = 1'b1,
                           int gap_percent = 0);
    int ticket;
    cand_queue(batch, beats, last_at, expect_results, gap_percent);
    ticket = cand_requested;
    while (cand_done < ticket) tick();
  endtask

  // expectations with the grid and committed weights of the moment
  function automatic Batch prepared(Batch batch);
    batch.on_grid(grid_pattern, grid_seq);
    batch.allow(committed, committed_seq);
    batch.compute();
    return batch;
  endfunction

  function automatic Batch random_batch(string name, int reach);
    Batch batch;
    batch = new(name);
    batch.fill_random(committed.ego_x, committed.ego_y, reach);
    return prepared(batch);
  endfunction

  function automatic Batch random_batch_on(string name, int reach, int pattern, bit grid_sequence,
                                           weights_t weights, bit weight_sequence);
    Batch batch;
    batch = new(name);
    batch.fill_random(weights.ego_x, weights.ego_y, reach);
    batch.on_grid(pattern, grid_sequence);
    batch.allow(weights, weight_sequence);
    batch.compute();
    return batch;
  endfunction

  task automatic wait_batches(int count, int limit = 40000);
    longint start;
    start = cycle;
    while (batches_done < count) begin
      tick();
      if (cycle - start > limit) abort_bench($sformatf("timed out waiting for batch %0d", count));
    end
  endtask

  task automatic wait_results(Batch batch, int count, int limit = 40000);
    longint start;
    start = cycle;
    while (batch.count < count && batch.best_cycle == 0) begin
      tick();
      if (cycle - start > limit) abort_bench($sformatf("%s: timed out waiting for results", batch.name));
    end
  endtask

  task automatic run_batch(Batch batch);
    int target;
    target = batches_done + pending.size() + 1;
    cand_send(batch);
    wait_batches(target);
  endtask

  // resets at their minimum length
  task automatic drop_core_inputs();
    grid_valid = 1'b0;
    grid_last = 1'b0;
    cand_valid = 1'b0;
    cand_last = 1'b0;
  endtask

  task automatic core_reset(int restart_pattern = -1, Batch restart_batch = null);
    tick();
    core_reset_sequence(restart_pattern, restart_batch);
  endtask

  // rst_n falls at the current falling edge of clk. The senders offer again in the first cycle after the edge that
  // samples it high and hold their valids through the cycles in which the leaves still clear the readies.
  task automatic core_reset_sequence(int restart_pattern = -1, Batch restart_batch = null);
    sender_abort = 1'b1;
    ignore_results = 1'b1;
    rst_n = 1'b0;
    for (int n = 0; n < RESET_LENGTH; n++) begin
      drop_core_inputs();
      tick();
    end
    rst_n = 1'b1;
    drop_core_inputs();
    tick();

    // model state after the reset
    pending.delete();
    batch_count_model = 0;
    batch_active = 1'b0;
    grid_frame_active = 1'b0;
    result_hold = 1'b0;
    grid_seq = 1'b0;
    sender_abort = 1'b0;
    ignore_results = 1'b0;

    // first cycle after the release
    if (restart_pattern >= 0) begin
      grid_valid = 1'b1;
      grid_data = grid_patch(restart_pattern, 0);
      grid_last = 1'b0;
      grid_requests.push_back('{restart_pattern, 4096, 4095});
      grid_requested++;
    end
    if (restart_batch != null) begin
      cand_valid = 1'b1;
      cand_data = restart_batch.beat(0);
      cand_last = 1'b0;
      cand_queue(restart_batch);
    end

    for (int n = 1; n <= RESET_LEAF_CYCLES; n++) begin
      if (n > 1) tick();
      if (grid_ready || cand_ready || res_valid) begin
        fail($sformatf("cycle %0d after the core reset ended: grid_ready %b cand_ready %b res_valid %b", n,
                       grid_ready, cand_ready, res_valid));
      end
    end
  endtask

  task automatic wait_senders();
    while (grid_done < grid_requested || cand_done < cand_requested) tick();
  endtask

  task automatic drop_axi_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_reset();
    axi_tick();
    axi_reset_sequence();
  endtask

  // axi_rst_n falls at the current falling edge of clk, which must come just before a rising edge of axi_clk
  task automatic axi_reset_sequence();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_done;
    bit          read_done;
    value = $urandom;
    axi_resets++;
    axi_abort = 1'b1;
    axi_quiet = 1'b1;
    axi_rst_n = 1'b0;
    for (int n = 0; n < RESET_LENGTH; n++) begin
      drop_axi_inputs();
      axi_tick();
    end
    axi_rst_n = 1'b1;
    drop_axi_inputs();
    axi_tick();
    write_response_hold = 1'b0;
    read_response_hold = 1'b0;
    axi_quiet = 1'b0;

    // a write to LAYER[1] and a read of LAYER[2] in the first cycle after the release
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_LAYER + 12'h4;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_LAYER + 12'h8;
    s_axi_rready = 1'b1;

    // A handshake that the leaves then clear gets no response, so the waits are bounded.
    write_done = 1'b0;
    read_done = 1'b0;
    write_response = OKAY;
    read_response = OKAY;
    data = '0;
    fork
      begin
        for (int n = 1; n <= RESET_LEAF_CYCLES; n++) begin
          if (n > 1) axi_tick();
          if (s_axi_awready || s_axi_wready || s_axi_arready) begin
            fail($sformatf("axi_clk cycle %0d after the AXI reset ended: awready %b wready %b arready %b", n,
                           s_axi_awready, s_axi_wready, s_axi_arready));
          end
          if (s_axi_bvalid || s_axi_rvalid) begin
            fail($sformatf("axi_clk cycle %0d after the AXI reset ended: bvalid %b rvalid %b", n, s_axi_bvalid,
                           s_axi_rvalid));
          end
          if (s_axi_bresp !== OKAY || s_axi_rresp !== OKAY) begin
            fail($sformatf("axi_clk cycle %0d after the AXI reset ended: bresp %b rresp %b", n, s_axi_bresp,
                           s_axi_rresp));
          end
        end
      end
      begin
        for (int n = 0; n < 16 && !write_done; n++) begin
          if (s_axi_awvalid && s_axi_awready) begin
            axi_tick();
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
          end else begin
            write_done = s_axi_bvalid;
            write_response = s_axi_bresp;
            axi_tick();
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
      end
      begin
        for (int n = 0; n < 16 && !read_done; n++) begin
          if (s_axi_arvalid && s_axi_arready) begin
            axi_tick();
            s_axi_arvalid = 1'b0;
          end else begin
            read_done = s_axi_rvalid;
            read_response = s_axi_rresp;
            data = s_axi_rdata;
            axi_tick();
          end
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
    join
    if (!write_done) begin
      fail("no response to the write offered in the first cycle after the AXI reset");
    end else if (write_response !== OKAY) begin
      fail($sformatf("write offered in the first cycle after the AXI reset got bresp %b", write_response));
    end
    if (!read_done) begin
      fail("no response to the read offered in the first cycle after the AXI reset");
    end else if (read_response !== OKAY || data !== RESET_LAYER) begin
      fail($sformatf("read offered in the first cycle after the AXI reset gave %h with rresp %b, expected %h", data,
                     read_response, RESET_LAYER));
    end
    staged = reset_weights();
    committed = reset_weights();
    committed_seq = 1'b0;
    axi_abort = 1'b0;

    // LAYER[1] read back, then returned to its reset value
    expect_register(REG_LAYER + 12'h4, value, "LAYER[1] written in the first cycle after the AXI reset");
    write_expecting(OKAY, REG_LAYER + 12'h4, RESET_LAYER);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ticks(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ticks(8);
    monitor_on = 1'b1;
    staged = reset_weights();
    committed = reset_weights();
    committed_seq = 1'b0;
    grid_seq = 1'b0;
  endtask

  // candidate generators
  function automatic logic [31:0] ring_step(int position);
    /* verilator no_inline_task */
    int p;
    p = ((position % 64) + 64) % 64;
    if (p < 16) return {16'(-8 + p), 16'(8)};
    if (p < 32) return {16'(8), 16'(8 - (p - 16))};
    if (p < 48) return {16'(8 - (p - 32)), 16'(-8)};
    return {16'(-8), 16'(-8 + (p - 48))};
  endfunction

  // a fan of 64-cell candidates from one ego cell, in heading and curvature
  function automatic void fan_candidates(output logic [255:0] candidates [64], input int ego_x, input int ego_y);
    /* verilator no_inline_task */
    int curvature [8] = '{7, -7, 8, -8, 9, -9, 10, -10};
    for (int i = 0; i < 64; i++) begin
      int x;
      int y;
      x = ego_x;
      y = ego_y;
      for (int k = 0; k < 8; k++) begin
        logic [31:0] step;
        step = ring_step((i % 8) * 8 + curvature[i / 8] * k);
        x += $signed(step[15:0]);
        y += $signed(step[31:16]);
        candidates[i][32*k +: 32] = waypoint(x, y);
      end
    end
  endfunction

  // case files, or the same kind of data made here when they are absent
  function automatic void load_cases(string name, output logic [255:0] candidates [64], output int ego_x,
                                     output int ego_y);
    /* verilator no_inline_task */
    logic [255:0] from_file [0:63];
    logic [15:0] ego_file [0:0];
    foreach (from_file[i]) from_file[i] = '1;
    ego_file[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, from_file);
    $readmemh("tests/cases/workload_ego.hex", ego_file);
    if (from_file[0] === '1 || ego_file[0] === '1) begin
      $display("note: tests/cases/%s.hex or workload_ego.hex is missing, the bench makes its own fan", name);
      ego_x = 32;
      ego_y = 32;
      fan_candidates(candidates, ego_x, ego_y);
      if (name == "identical") foreach (candidates[i]) candidates[i] = candidates[0];
    end else begin
      ego_x = ego_file[0][7:0];
      ego_y = ego_file[0][15:8];
      foreach (candidates[i]) candidates[i] = from_file[i];
    end
  endfunction

  function automatic void check_workload(Batch batch, string name);
    for (int i = 0; i < 64; i++) begin
      if (batch.outcome[0][i].off_grid || batch.cells(i) != 64) begin
        fail($sformatf("%s case %0d is not an on-grid 64-cell candidate (%0d cells)", name, i, batch.cells(i)));
      end
    end
    if (batch.weights[0].ego_x > 63 || batch.weights[0].ego_y > 63) fail($sformatf("%s ego is off the grid", name));
  endfunction

  `include "tci_tb_tests.svh"

  // Sign-off allows the bench twelve runs, so a run may name several tests, separated by commas, which run in turn.
  initial begin
    string tests;
    string names [$];
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    names.push_back("");
    for (int i = 0; i < tests.len(); i++) begin
      if (tests[i] == ",") names.push_back("");
      else names[names.size() - 1] = {names[names.size() - 1], tests.substr(i, i)};
    end
    initial_reset();
    foreach (names[i]) begin
      test_name = names[i];
      case (test_name)
        "workload":           test_workload();
        "identical":          test_identical();
        "grids":              test_grids();
        "edge":               test_edge();
        "framing":            test_framing();
        "order":              test_order();
        "stall":              test_stall();
        "axi":                test_axi();
        "axi_errors":         test_axi_errors();
        "reset_core":         test_reset_core();
        "reset_axi":          test_reset_axi();
        "reset_both":         test_reset_both();
        "axi_reset_response": test_axi_reset_response();
        "batch_grants":       test_batch_grants();
        "pointer":            test_pointer();
        default:              fail($sformatf("unknown test %s", test_name));
      endcase
    end
    ticks(20);
    if (pending.size() != 0) fail($sformatf("%0d batches still expected at the end", pending.size()));
    finish_bench();
  end

endmodule
