module tci_axi_regs (
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         grid_loaded,
  input  logic         grid_seq,
  input  logic         batch_active,
  input  logic         grid_frame,
  input  logic [1:0]   full_count,
  input  logic [1:0]   framing_error,
  input  logic [15:0]  batch_count,
  input  logic [15:0]  batch_cycles,
  input  logic [15:0]  batch_grants,
  input  logic [79:0]  latency,
  input  logic [15:0]  latency_measured,
  output logic [255:0] committed_layers,
  output logic [5:0]   committed_ego_x,
  output logic [5:0]   committed_ego_y,
  output logic         committed_seq,
  output logic [1:0]   error_clear
);

  // word offsets
  localparam logic [9:0] ID_WORD           = 10'h000;
  localparam logic [9:0] STATUS_WORD       = 10'h001;
  localparam logic [9:0] ERROR_WORD        = 10'h002;
  localparam logic [9:0] COMMIT_WORD       = 10'h003;
  localparam logic [9:0] EGO_WORD          = 10'h004;
  localparam logic [6:0] LAYER_BLOCK       = 7'h01;
  localparam logic [9:0] BATCH_COUNT_WORD  = 10'h010;
  localparam logic [9:0] BATCH_CYCLES_WORD = 10'h011;
  localparam logic [9:0] BATCH_GRANTS_WORD = 10'h012;
  localparam logic [5:0] LATENCY_BLOCK     = 6'h02;

  localparam logic [31:0] ID_VALUE = 32'h54434901;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  logic         channel_rst_n;
  logic         write_ready;
  logic         write_fire;
  logic [9:0]   write_word;
  logic         write_allowed;
  logic         write_error;
  logic         read_fire;
  logic [9:0]   read_word;
  logic         read_defined;
  logic         read_error;
  logic [31:0]  read_value;
  logic         read_clk;
  logic         commit;
  logic         ego_clk;
  logic         committed_clk;
  logic [5:0]   staging_ego_x;
  logic [5:0]   staging_ego_y;
  logic [255:0] staging_layers;

  // The channels are also reset from the pin, so that BVALID and RVALID fall at the first edge that samples
  // axi_rst_n low and a handshake at that edge takes no effect. The leaf keeps the readies low for three cycles after
  // the release.
  assign channel_rst_n = rst_n & port_rst_n;

  // write channel
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid & port_rst_n;
  assign write_word = s_axi_awaddr[11:2];

  // writable words
  always_comb begin
    case (write_word)
      ERROR_WORD, COMMIT_WORD, EGO_WORD: write_allowed = 1'b1;
      default: write_allowed = write_word[9:3] == LAYER_BLOCK;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!channel_rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~s_axi_bvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        write_error <= ~write_allowed;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        write_error <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = write_error ? SLVERR : OKAY;

  // read channel
  assign read_fire = s_axi_arready & s_axi_arvalid & port_rst_n;
  assign read_word = s_axi_araddr[11:2];

  // defined words
  always_comb begin
    case (read_word)
      ID_WORD, STATUS_WORD, ERROR_WORD, COMMIT_WORD, EGO_WORD: read_defined = 1'b1;
      BATCH_COUNT_WORD, BATCH_CYCLES_WORD, BATCH_GRANTS_WORD: read_defined = 1'b1;
      default: read_defined = read_word[9:3] == LAYER_BLOCK || read_word[9:4] == LATENCY_BLOCK;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!channel_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      s_axi_arready <= s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        read_error <= ~read_defined;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        read_error <= 1'b0;
      end
    end
  end

  assign s_axi_rresp = read_error ? SLVERR : OKAY;

  // core-domain fields are timed over one clk period, since axi_clk is clk divided by two with aligned edges
  always_comb begin
    read_value = '0;
    case (read_word)
      ID_WORD: read_value = ID_VALUE;
      STATUS_WORD: read_value[6:0] = {full_count, grid_frame, batch_active, committed_seq, grid_seq, grid_loaded};
      ERROR_WORD: read_value[1:0] = framing_error;
      EGO_WORD: read_value[13:0] = {staging_ego_y, 2'b00, staging_ego_x};
      BATCH_COUNT_WORD: read_value[15:0] = batch_count;
      BATCH_CYCLES_WORD: read_value[15:0] = batch_cycles;
      BATCH_GRANTS_WORD: read_value[15:0] = batch_grants;
      default: begin
        if (read_word[9:3] == LAYER_BLOCK) begin
          read_value = staging_layers[32 * read_word[2:0] +: 32];
        end
        if (read_word[9:4] == LATENCY_BLOCK) begin
          read_value[8] = latency_measured[read_word[3:0]];
          read_value[4:0] = latency[5 * read_word[3:0] +: 5];
        end
      end
    endcase
  end

  tci_clock_gate u_gate_read (
    .clk(axi_clk),
    .enable(read_fire),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

  // staging registers
  tci_clock_gate u_gate_ego (
    .clk(axi_clk),
    .enable(~rst_n | (write_fire & (write_word == EGO_WORD))),
    .scan_en(scan_en),
    .gated_clk(ego_clk)
  );

  always_ff @(posedge ego_clk) begin
    if (!rst_n) begin
      staging_ego_x <= '0;
      staging_ego_y <= '0;
    end else begin
      if (s_axi_wstrb[0]) begin
        staging_ego_x <= s_axi_wdata[5:0];
      end
      if (s_axi_wstrb[1]) begin
        staging_ego_y <= s_axi_wdata[13:8];
      end
    end
  end

  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    logic        layer_clk;
    logic [31:0] staging;

    tci_clock_gate u_gate (
      .clk(axi_clk),
      .enable(~rst_n | (write_fire & (write_word == {LAYER_BLOCK, layer[2:0]}))),
      .scan_en(scan_en),
      .gated_clk(layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      if (!rst_n) begin
        staging <= tci_pkg::LAYER_RESET;
      end else begin
        for (int index = 0; index < 4; index++) begin
          if (s_axi_wstrb[index]) begin
            staging[8 * index +: 8] <= s_axi_wdata[8 * index +: 8];
          end
        end
      end
    end

    assign staging_layers[32 * layer +: 32] = staging;
  end

  // commit copies the whole staging set in one cycle
  assign commit = write_fire & (write_word == COMMIT_WORD) & s_axi_wstrb[0] & s_axi_wdata[0];

  tci_clock_gate u_gate_committed (
    .clk(axi_clk),
    .enable(~rst_n | commit),
    .scan_en(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed_ego_x <= '0;
      committed_ego_y <= '0;
      committed_seq <= 1'b0;
      committed_layers <= {8{tci_pkg::LAYER_RESET}};
    end else begin
      committed_ego_x <= staging_ego_x;
      committed_ego_y <= staging_ego_y;
      committed_seq <= ~committed_seq;
      committed_layers <= staging_layers;
    end
  end

  // The clear is held for one axi_clk cycle, so the core clears at two clk edges. An error set at the first of them is
  // cleared again at the second, and only an error set later stays.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      error_clear <= '0;
    end else if (write_fire && write_word == ERROR_WORD && s_axi_wstrb[0]) begin
      error_clear <= s_axi_wdata[1:0];
    end else begin
      error_clear <= '0;
    end
  end

endmodule
