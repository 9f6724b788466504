Clock tree
==========

The clock tree stage (``flow/cts.tcl``) builds one tree for clk and one for
hclk with leaves of at most 6 sinks, and then hangs the SRAM clock pins on the
register tree by script. It took four runs to reach its present form. All
figures below are from ``build/csd/reports/6_cts_timing.rpt`` and
``scripts/check_clocks.tcl`` at the slow corner with placement parasitics.

SRAM clocks behind their capture registers
------------------------------------------

In the first run the tree builder clocked the seven SRAMs from a macro tree
that it balanced by the macros' own insertion delay, and added 172 delay
buffers to the register tree to match. Every SRAM port then arrived after its
capture registers, which is the wrong direction for the 512x32 read paths::

    clocks: u_res_f0_b.u_macro/B_CLK slow   FAIL (macro 4.175 ns, capture registers 3.793 to 3.974 ns)
    clocks: u_thr.u_macro/A_CLK slow        FAIL (macro 4.063 ns, capture registers 3.732 to 3.911 ns)

All 13 SRAM clock pins failed this way, and the read of u_res_f0_b port B
missed setup by 0.199 ns. The stage now takes the SRAM clock pins off clk
before the tree and connects each one to the net two buffers above the leaf
that clocks most of its capture registers. One buffer up was tried first on
the same placement and left three ports 4 to 68 ps behind a capture register
on a neighbouring leaf. Two buffers up, every port leads:

.. list-table::
   :header-rows: 1

   * - Port
     - SRAM clock (ns)
     - Capture registers (ns)
   * - u_res_f0_a A / B
     - 3.187 / 3.188
     - 3.479 to 3.628 / 3.362 to 3.628
   * - u_res_f1_a A / B
     - 3.110 / 3.124
     - 3.515 to 3.566 / 3.450 to 3.566
   * - u_res_f1_b A / B
     - 3.067 / 3.089
     - 3.386 to 3.443 / 3.386 to 3.443
   * - u_thr A
     - 3.115
     - 3.444 to 3.531

The write-only B ports of the two correlation macros share the net of their
read port. The SRAM input pins lose the same 0.2 to 0.4 ns of setup, against
about 5 ns of slack on the address, and gain it on hold, which matters
because the 512x32 data inputs need 1.0 ns of hold at the slow corner.

Pivot word read
---------------

After the first tree the worst path ran from the lane's one-hot word select
to its pivot word register through 22 AND-OR gates in series (-0.372 ns). The
RTL built the 44-word read as an accumulating loop, which synthesis kept as a
chain. Written as a reduction OR for each bit it maps to a balanced tree, and
the path left the worst list.

Buffer chains from setup repair
-------------------------------

The second tree met setup before repair except on the correlation unit's
coefficient registers, and repair then made it worse: it strung 40 single-load
``rebuffer`` cells in series on the path from ``u_corr.pivot_length[0]`` to
``u_corr.g_coefficient[0].word[31]`` (3.5 ns) and stopped at -0.420 ns. The
stage now removes every run of chained rebuffer cells after the first setup
repair and repairs again without buffering.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - after the tree, before repair
     - -0.581
     - -93.94
   * - setup repair
     - -0.420
     - -5.135
   * - 115 chained buffers removed
     - -0.117
     - -0.490
   * - repair without buffering
     - +0.028
     - 0.000

Hold repair then inserted 793 buffers, and hold stood at +0.068 ns at the fast
corner and +0.094 ns at the slow corner.

Fanout of clock nets
--------------------

In one trial the hclk root drove 16 branch buffers, and in the second run
three branch nets of 7 or 8 loads also clocked u_select registers directly.
The stage now splits any clock net of more than 8 sinks, and moves the
registers of a net that clocks u_select and has more than 6 sinks behind a
leaf buffer of their own. ``scripts/check_clocks.tcl`` holds both limits, and
failed on the second run before this step (largest u_select net 8).
