`timescale 1ns/10ps

module csd_scan_tb;

  // CHAIN_LENGTH (16 bits per chain), CHAIN_INVERT, CHAIN_LONGEST and SEED, written by scripts/scan_shift.py
  `include "csd_scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int CYCLES = CHAIN_LONGEST + MARGIN;

  // PORTS
  // Shift mode is held throughout. The functional inputs stay low.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic mf_valid = 1'b0;
  wire mf_ready;
  logic [63:0] mf_data = '0;
  logic mf_last = 1'b0;
  logic cm_valid = 1'b0;
  wire cm_ready;
  logic [63:0] cm_data = '0;
  logic cm_last = 1'b0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;
  wire res_last;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  csd dut (.*);

  // CLOCKS
  // Both clocks run at 25 MHz in phase.
  always #20 clk = ~clk;
  always #20 hclk = ~hclk;

  // SHIFT
  // The pattern applied before rising edge k is kept in history[k - 1]. After edge k,
  // scan_out[i] holds the bit applied CHAIN_LENGTH[i] edges earlier.
  logic [7:0] history [0:CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int seed = SEED;
  int length;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    scan_in = $random(seed);
    history[0] = scan_in;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[16 * chain +: 16];
        if (cycle >= length) begin
          expected = history[cycle - length][chain] ^ CHAIN_INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("SHIFT MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      scan_in = $random(seed);
      history[cycle] = scan_in;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
    $display("SHIFT DONE after %0d cycles", CYCLES);
    $finish;
  end

endmodule
