module tci_grid_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grid_valid,
  output logic         grid_ready,
  input  logic         grid_last,
  input  logic [127:0] grid_data,
  input  logic         grid_open,
  output logic         held_valid,
  output logic         held_last,
  input  logic         error_clear,
  output logic         grid_loaded,
  output logic         grid_seq,
  output logic         framing_error,
  output logic [3:0]   gw_valid,
  output logic [1:0]   gw_bank,
  output logic [7:0]   gw_addr,
  output logic [127:0] gw_data
);

  logic         accept;
  logic         held_clk;
  logic [127:0] held_data;
  logic [11:0]  beat;
  logic         dropping;
  logic         write;
  logic         final_beat;
  logic [3:0]   bank;
  logic [7:0]   word;
  logic         write_clk;

  assign accept = grid_valid & grid_ready;

  // port register
  // The port closes behind a last beat by itself, so that batch control can hold it closed for a waiting batch
  // without seeing the port in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_ready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      grid_ready <= accept ? ~grid_last : grid_open;
      held_valid <= accept;
    end
  end

  // The port register is clocked whenever ready is high, so that its gate's enable comes from a register and not
  // from the port. A beat taken without valid is never used, since held_valid stays low.
  tci_clock_gate u_gate_held (
    .clk(clk),
    .enable(grid_ready),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_last <= grid_last;
    held_data <= grid_data;
  end

  assign write = held_valid & ~dropping;
  assign final_beat = &beat;

  // beat n is layer n[11:9], patch row n[8:4], patch column n[3:0]
  assign bank = tci_pkg::bank_of(beat[11:9], beat[8:4], beat[3:0]);
  assign word = tci_pkg::word_of(beat[11:9], beat[8:4], beat[3:0]);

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
        beat <= beat + 12'd1;
        dropping <= final_beat;
      end
    end
  end

  // grid valid flag and sequence bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_loaded <= 1'b0;
      grid_seq <= 1'b0;
    end else if (write) begin
      if (final_beat && held_last) begin
        grid_loaded <= 1'b1;
        grid_seq <= ~grid_seq;
      end else if (beat == '0) begin
        grid_loaded <= 1'b0;
      end
    end
  end

  // a new error in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (write && (held_last != final_beat)) begin
      framing_error <= 1'b1;
    end else if (error_clear) begin
      framing_error <= 1'b0;
    end
  end

  // grid write to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gw_valid <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        gw_valid[part] <= write && (bank[3:2] == part[1:0]);
      end
    end
  end

  tci_clock_gate u_gate_write (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    gw_bank <= bank[1:0];
    gw_addr <= word;
    gw_data <= held_data;
  end

endmodule
