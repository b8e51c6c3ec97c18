module tci_cand_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic         cand_last,
  input  logic [127:0] cand_data,
  input  logic         error_clear,
  output logic         framing_error,
  output logic         batch_waiting,
  output logic [1:0]   full_count,
  input  logic         batch_start,
  input  logic         batch_done,
  input  logic         cand_rd_en,
  input  logic [5:0]   cand_rd_index,
  output logic [255:0] cand_rd_data
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  buffer_state_t buffer_next [2];
  logic          fill_select;
  logic          fill_select_next;
  logic          read_select;

  logic          accept;
  logic          held_valid;
  logic          held_last;
  logic [127:0]  held_data;
  logic          held_clk;

  logic [6:0]    beat;
  logic          dropping;
  logic          store;
  logic          final_beat;
  logic          batch_complete;
  logic          misframed;

  logic          beat0_clk;
  logic [127:0]  beat0_data;
  logic [255:0]  read_data [2];

  assign accept = cand_valid & cand_ready;

  // port register
  // The port closes behind a last beat by itself, because the buffer states that decide whether the next batch
  // has room are known only a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  // The port register is clocked whenever ready is high, so that its gate's enable comes from a register and not
  // from the port. A beat taken without valid is never used, since held_valid stays low.
  tci_clock_gate u_gate_held (
    .clk(clk),
    .enable(cand_ready),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_last <= cand_last;
    held_data <= cand_data;
  end

  assign store = held_valid & ~dropping;
  assign final_beat = &beat;
  assign batch_complete = store & final_beat & held_last;
  assign misframed = store & (held_last != final_beat);

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      dropping <= 1'b0;
    end else if (held_valid) begin
      if (dropping) begin
        dropping <= ~held_last;
      end else if (held_last) begin
        beat <= '0;
      end else begin
        beat <= beat + 7'd1;
        dropping <= final_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (misframed) begin
      framing_error <= 1'b1;
    end else if (error_clear) begin
      framing_error <= 1'b0;
    end
  end

  // buffer states
  always_comb begin
    buffer_next[0] = buffer_state[0];
    buffer_next[1] = buffer_state[1];
    fill_select_next = fill_select;

    if (batch_start) begin
      buffer_next[read_select] = READING;
    end
    if (batch_done) begin
      buffer_next[read_select] = EMPTY;
    end

    if (store && beat == '0) begin
      buffer_next[fill_select] = FILLING;
    end
    if (batch_complete) begin
      buffer_next[fill_select] = FULL;
      fill_select_next = ~fill_select;
    end else if (misframed) begin
      buffer_next[fill_select] = EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= EMPTY;
      buffer_state[1] <= EMPTY;
      fill_select <= 1'b0;
      read_select <= 1'b0;
      cand_ready <= 1'b0;
    end else begin
      buffer_state[0] <= buffer_next[0];
      buffer_state[1] <= buffer_next[1];
      fill_select <= fill_select_next;
      read_select <= read_select ^ batch_done;
      cand_ready <= accept ? ~cand_last : ~buffer_next[fill_select_next][1];
    end
  end

  assign batch_waiting = buffer_state[read_select] == FULL;
  assign full_count = {1'b0, buffer_state[0][1]} + {1'b0, buffer_state[1][1]};

  // beat 0 waits here for beat 1
  tci_clock_gate u_gate_beat0 (
    .clk(clk),
    .enable(store & ~beat[0]),
    .scan_en(scan_en),
    .gated_clk(beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_data <= held_data;
  end

  // the filling buffer is written and the reading buffer is read, never the same one
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic write_here;

    // one word per candidate, written from the port register while it holds beat 1
    assign write_here = store & beat[0] & (fill_select == index[0]);

    tci_cand_sram u_sram (
      .rd_out(read_data[index]),
      .addr_in(write_here ? beat[6:1] : cand_rd_index),
      .we_in(write_here),
      .wd_in({held_data, beat0_data}),
      .clk(clk),
      .ce_in(write_here | (cand_rd_en & (read_select == index[0])))
    );
  end

  assign cand_rd_data = read_data[read_select];

endmodule
