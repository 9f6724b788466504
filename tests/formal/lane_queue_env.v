// Clock gate model and proof environment for the write queue proof of the lane.

// CLOCK GATE
// Proof model of sg13g2_slgcp_1: a latch that is open while clk is low, and an AND.
module csd_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  reg enable_latched;

  always @*
    if (!clk)
      enable_latched = enable | scan_en;

  assign gated_clk = clk & enable_latched;

endmodule

// ENVIRONMENT
// Every step is a clock phase, and the proof starts in reset. Functional mode only, because
// scan_en opens every gate of the ring at once.
module lane_queue_environment (
  input          clk,
  input          rst_n,
  input          scan_en,
  input [4095:0] release_state,
  input [4095:0] ring_state
);

  initial assume (!rst_n && !clk && release_state == ring_state);

  always @($global_clock)
    assume (clk != $past(clk));

  always @*
    assume (!scan_en);

endmodule
