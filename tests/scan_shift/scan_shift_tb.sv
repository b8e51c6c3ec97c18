`timescale 1ns/1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_enable = 1'b1;
  logic [7:0] scan_data_in = '0;
  wire [7:0] scan_data_out;

  `include "scan_shift_setup.svh"

  // clk and axi_clk from the tester, 100 MHz in phase
  always #5 clock = ~clock;

  logic [CHAINS-1:0] stream [];
  int random_checked [CHAINS];
  int alternating_checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int seed = SEED;
  int shifts;
  int source;
  logic [CHAINS-1:0] word;
  logic expected;

  initial begin
    shifts = 2 * PATTERN;
    stream = new[shifts];

    // random pattern, then alternating ones and zeros
    for (int shift = 0; shift < PATTERN; shift++) begin
      stream[shift] = $random(seed);
    end
    for (int shift = PATTERN; shift < shifts; shift++) begin
      stream[shift] = shift % 2 ? 8'h55 : 8'haa;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      random_checked[chain] = 0;
      alternating_checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = 0;
    end

    // sample and drive late in the cycle, once a lockup latch that opened on the falling edge has settled
    scan_data_in = stream[0];
    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge clock);
      #8;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || shift < length[chain]) begin
          continue;
        end
        source = shift - length[chain];
        word = stream[source];
        expected = word[chain] ^ invert[chain];
        if (source < PATTERN) begin
          random_checked[chain]++;
        end else begin
          alternating_checked[chain]++;
        end
        if (scan_data_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] == 0) begin
            first_mismatch[chain] = shift;
          end
        end
      end
      if (shift < shifts) begin
        scan_data_in = stream[shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("scan_shift_tb: chain %0d: %0d random, %0d alternating, %0d mismatches, first at shift %0d", chain,
                 random_checked[chain], alternating_checked[chain], mismatches[chain], first_mismatch[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d: %0d random, %0d alternating, 0 mismatches", chain,
                 random_checked[chain], alternating_checked[chain]);
      end
    end
    $display("scan_shift_tb: done");
    $finish(0);
  end

endmodule
