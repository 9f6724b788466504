// Single-port 512x16 threshold memory with a read-data capture register.
module csd_sram_1p512 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic [15:0] dout;
  logic        read_q;
  logic        read_clk;

  // BIST off, delay trim at its datasheet setting
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & write),
    .A_REN       (en & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_q <= en & ~write;
  end

  csd_clock_gate u_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
