`timescale 1ns/1ps

module csd_xcheck_tb;

  // PORTS
  // Inputs start unknown, and the data buses stay unknown throughout.
  logic clk;
  logic rst_n;
  logic mf_valid;
  wire mf_ready;
  logic [63:0] mf_data;
  logic mf_last;
  logic cm_valid;
  wire cm_ready;
  logic [63:0] cm_data;
  logic cm_last;
  wire res_valid;
  logic res_ready;
  wire [63:0] res_data;
  wire res_last;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  csd dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #4.069 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #1.7;
    forever #5.0 hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  bit checking = 1'b0;

  // The XOR reduction is unknown when any bit is X or Z. Icarus gets $isunknown of a concatenation wrong.
  task check_outputs(input string edge_name);
    if ((^{mf_ready, cm_ready, res_valid, res_last, hreadyout, hresp, irq}) === 1'bx) begin
      $display("XCHECK FAIL at %0.1f ns (%s): mf_ready %b cm_ready %b res_valid %b res_last %b hreadyout %b hresp %b irq %b",
               $realtime, edge_name, mf_ready, cm_ready, res_valid, res_last, hreadyout, hresp, irq);
      $fatal(1);
    end
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");
  always @(negedge hclk) if (checking) check_outputs("hclk");

  // AHB READ
  task ahb_read(input logic [11:0] address);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'hxxx;
    while (hreadyout !== 1'b1) @(negedge hclk);
  endtask

  // SEQUENCE
  initial begin
    #25;
    rst_n = 1'b0;
    hresetn = 1'b0;
    mf_valid = 1'b0;
    cm_valid = 1'b0;
    res_ready = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #100;

    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // registers and a threshold crossing, whose table words are still unknown
    repeat (10) @(negedge clk);
    ahb_read(12'h000);
    ahb_read(12'h00C);
    ahb_read(12'h800);
    res_ready = 1'b1;
    repeat (100) @(negedge clk);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
