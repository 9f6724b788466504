Scan shift simulation
=====================

Every flop of csd is a scan flop (sg13g2_sdfrbpq_1, a few sized up to
sg13g2_sdfrbpq_2), and ``flow/scan_chains.tcl`` stitches eight chains by
location after global placement. Chains 0 to 6 share the clk flops, and chain
7 holds the hclk flops. ``scripts/scan_shift.py`` checks a gate-level netlist
of the block in two steps:

- The trace follows each chain from scan_in[i] through buffers, delay cells
  and inverters to an SCD pin, and from each flop's Q on to the next SCD pin
  or to scan_out[i]. It fails on a break, a fork, a chain that ends on the
  wrong port, a scan flop on no chain or on two, a non-scan flop, and a chain
  flop whose CLK does not lead back through buffers and sg13g2_slgcp_1 gates
  to clk (chains 0 to 6) or hclk (chain 7) without an inversion. It counts the
  inversions along each chain.
- The simulation runs ``tb/csd_scan_tb.sv`` in Icarus Verilog 13 with the
  kit's cell models and the models of the three SRAM macros. The testbench
  holds shift mode, applies a random byte to scan_in every cycle for the
  longest chain plus 64 cycles, and compares each scan_out[i] with scan_in[i]
  delayed by the traced length of chain i (inverted when the chain inverts).

.. list-table:: Inputs in shift mode
   :header-rows: 1

   * - Port
     - Value
   * - test_mode
     - 1 (reset synchronizers bypassed)
   * - scan_en
     - 1 (clock gates open)
   * - rst_n, hresetn
     - 1
   * - clk, hclk
     - 25 MHz, in phase
   * - hready
     - 1
   * - other inputs
     - 0

Zero-delay race
---------------

The kit's flop models change Q in the same time step as the clock edge. With
a clock tree in the netlist, a flop on a deeper branch then sees its
neighbour's new Q before its own edge arrives. On the first netlist below, the
unchanged models lost bits on chains 0 to 4::

    SHIFT MISMATCH chain 0 cycle 999: scan_out 1, expected 0
    SHIFT chain 0: 66 bits compared, 32 mismatches

The script therefore compiles a copy of ``sg13g2_stdcell.v`` in which the
output buffer of every sequential cell has a delay of 0.1 ns, and the same
netlist then passes. Nothing else in the models is changed. Icarus 12
(``/usr/bin/iverilog`` on this machine) leaves the delayed nets of the models'
``$setuphold`` checks undriven, and every chain reads X, so the script stops
with a failure when it finds a version before 13.

Netlists and results
--------------------

No ``build/csd/9_final.v`` existed yet, so we wrote two netlists with
``write_verilog`` in ``build/scan_shift``:

- ``dev_cts.v`` (84,785 instances) from a copy of ``build/csd/5_place.odb``,
  taken through the steps of ``flow/cts.tcl`` in our own folder (clock tree,
  setup and hold repair).
- ``flow_cts_fill.v`` (474,357 instances) from a copy of the flow's
  ``build/csd/6_cts.odb`` with sg13g2_fill_1 and sg13g2_fill_2 cells placed,
  to see that fillers, as ``flow/final.tcl`` will write them, are read and
  compiled.

Both pass. The command was ``python3 scripts/scan_shift.py NETLIST``.

.. list-table:: Chains (buffers counts buffer and delay cells on the scan path)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Buffers, dev_cts.v
     - Buffers, flow_cts_fill.v
     - Inversions
     - Bits compared
     - Result
   * - 0
     - clk
     - 999
     - 105
     - 111
     - 0
     - 66
     - PASS
   * - 1
     - clk
     - 999
     - 183
     - 251
     - 0
     - 66
     - PASS
   * - 2
     - clk
     - 1000
     - 89
     - 93
     - 0
     - 65
     - PASS
   * - 3
     - clk
     - 999
     - 66
     - 67
     - 0
     - 66
     - PASS
   * - 4
     - clk
     - 1000
     - 164
     - 126
     - 0
     - 65
     - PASS
   * - 5
     - clk
     - 999
     - 131
     - 98
     - 0
     - 66
     - PASS
   * - 6
     - clk
     - 1000
     - 70
     - 88
     - 0
     - 65
     - PASS
   * - 7
     - hclk
     - 103
     - 1
     - 1
     - 0
     - 962
     - PASS

The 7,099 scan flops all lie on a chain, and no chain inverts. The shift ran
for 1,064 cycles (1,000 + 64).

Broken chains
-------------

``--break N`` ties the SCD pin of the middle flop of chain N low in a copy of
the netlist, which the trace must find. ``--break-enable N`` ties its SCE pin
low instead. The chain then traces intact, and only the simulation can see
that the flop captures functional data. Both runs on ``dev_cts.v`` failed as
they should::

    chain 3 (clk): flops 499, buffers 16, inversions 0, FAIL, breaks after u_loader.sh_res0_addr[6]$_DFF_P_
    scan_shift: 500 scan flops are on no chain (first u_lane0.b_wdata[16]$_DFF_P_)

    chain 5 (clk): flops 999, buffers 131, inversions 0, compared 66, FAIL, first mismatch at
      cycle 1000 (scan_out 0, expected 1), 49 mismatches in 66 bits

To exercise the inversion count, we also replaced the sg13g2_buf_1 in front of
one SCD pin of chain 4 in ``build/scan_shift/dev.v`` (the placed netlist
before the tree) with an sg13g2_inv_1. The trace reported 1 inversion on
chain 4 and the simulation passed with the inverted comparison.

.. list-table:: Run times (one thread, shared machine)
   :header-rows: 1

   * - Run
     - Trace
     - Compile
     - Simulation
     - Total
   * - dev_cts.v
     - 10 to 12 s
     - 9 to 15 s
     - 72 to 116 s
     - 93 to 143 s
   * - flow_cts_fill.v
     - 20 to 22 s
     - 16 to 19 s
     - 92 to 100 s
     - 128 to 141 s
   * - ``--break 3``
     - 17 to 27 s (two traces)
     - not run
     - not run
     - 17 to 27 s
   * - ``--break-enable 5``
     - 19 to 32 s (two traces)
     - 10 to 14 s
     - 99 to 103 s
     - 128 to 149 s

Not checked
-----------

- The routed ``9_final.v`` has not been run, since it does not exist yet.
- The simulation has no delays, and the added 0.1 ns on Q hides any hold
  problem on the shift paths. Shift timing belongs to STA in the shift mode.
- Only shift is simulated. Capture, the switching of scan_en, reset during
  shift and test coverage are not.
- The SCE pins of the flops and clock gates are not traced. A wrong enable is
  seen only through the simulation, as in the ``--break-enable`` run.
- rst_n and hresetn stay high, so the reset bypass through test_mode is seen
  only in that no flop was reset while shifting.
- The netlist reader takes the flat ``write_verilog`` output without power
  pins. ``9_final_pg.v`` cannot be read.
- Every run used seed 1.
