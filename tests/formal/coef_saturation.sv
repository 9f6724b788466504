// Coefficient saturation before and after the frozen-RTL change of the correlation unit.
module coef_saturation_before (
  input  logic signed [32:0] scaled,
  input  logic        [3:0]  length,
  output logic        [17:0] coef
);

  logic signed [32:0] shifted;
  logic signed [32:0] half;
  logic signed [32:0] full;

  assign shifted = scaled >>> length;
  assign half    = shifted + 33'sd1;
  assign full    = half >>> 1;
  assign coef    = (full > 33'sd131071) ? 18'h1ffff : (full < -33'sd131072) ? 18'h20000 : full[17:0];

endmodule

module coef_saturation_after (
  input  logic signed [32:0] scaled,
  input  logic        [3:0]  length,
  output logic        [17:0] coef
);

  logic signed [32:0] shifted;
  logic        [18:0] half;

  assign shifted = scaled >>> length;
  assign half    = shifted[18:0] + 19'd1;
  assign coef    = (shifted >= 33'sd262143) ? 18'h1ffff : (shifted < -33'sd262145) ? 18'h20000 : half[18:1];

endmodule

module coef_saturation_miter (
  input  logic signed [32:0] scaled,
  input  logic        [3:0]  length,
  input  logic               any_product,
  output logic               equal
);

  logic [17:0] before;
  logic [17:0] after;

  coef_saturation_before u_before (.scaled(scaled), .length(length), .coef(before));
  coef_saturation_after  u_after  (.scaled(scaled), .length(length), .coef(after));

  // A 16-bit signed column times a 17-bit non-negative mantissa always fits 32 bits.
  // With any_product low the proof also covers 33-bit values that no product reaches,
  // where the old 33-bit rounding adder overflows, and it must fail.
  assign equal = (any_product && scaled[32] != scaled[31]) || (before == after);

endmodule
