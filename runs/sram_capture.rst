SRAM read paths and capture registers
=====================================

A read of the 512x32 residual macro takes 6.97 ns from A_CLK to DOUT at the
slow corner with the 5% late derate. The capture flop's setup is 0.35 to 0.47 ns,
so about 0.45 ns is left for the read-enable gates and the wire. On the first
placement of a stand-in top, the placer pulled the capture flops toward their
readers in the middle of the block, and repair_design put four buffers on the
DOUT net::

     6.928    6.928 ^ u_res_f1_a.u_macro/A_DOUT[10]
     0.212    7.140 ^ wire3177/X (sg13g2_buf_4)
     ...
     0.383    8.104 ^ wire3174/X (sg13g2_buf_4)
                -0.635   slack (VIOLATED)

``flow/capture.tcl`` now finds each capture flop from its DOUT pin (the first
flop within three gates) and packs it into the rows just outside the 10 um halo
beside its pin, locked through global placement. On the full design the flops
held, but the read-enable gates between DOUT and D (a NAND and an OAI) did not,
and on the two turned macros a buffer that timing-driven placement inserted sat
200 um away::

     6.966    6.966 ^ u_res_f1_a.u_macro/B_DOUT[24]
     0.338    7.304 v _225238_/Y (sg13g2_nand2_2)
     0.349    7.653 v place36154/X (sg13g2_buf_8)
     0.114    7.768 ^ _225239_/Y (sg13g2_o21ai_1)
                -0.233   slack (VIOLATED)

After global placement the path is now traced again, buffers included, and
every gate on it is moved onto its flop, for detailed placement to settle.

.. list-table:: Worst read slack at slow after placement (ns, ideal clocks)
   :header-rows: 1

   * - Macro port
     - Stand-in, free flops
     - Stand-in, held flops
     - Full design, held flops
     - Full design, flops and gates held
   * - u_res_f0_a A / B (R90)
     - -0.181 / none
     - 0.658 / none
     - -0.025 / -0.169
     - 0.261 / 0.217
   * - u_res_f1_a A / B (R270)
     - -0.635 / none
     - 0.650 / none
     - -0.015 / -0.233
     - 0.255 / 0.191
   * - u_res_f0_b and u_res_f1_b (R0, MY)
     - -0.167
     - 0.654
     - 0.426 to 0.444
     - 0.441 to 0.445
   * - u_thr A
     - 0.437
     - 0.784
     - 0.705
     - 0.705
   * - u_corr_a and u_corr_b A
     - 1.367
     - 2.024
     - 1.744 to 1.821
     - 1.762 to 1.820

The full-design columns are LANES = 2. The correlation macros' B ports are
write-only in the RTL, so their DOUT has no path. These figures use ideal clocks
with a 0.15 ns transition. The plan's remaining margin is for the skew between
each macro's clock pin and its capture flops, which the clock tree must hold.
