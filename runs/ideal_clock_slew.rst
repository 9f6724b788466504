Ideal clock slew before the tree
================================

The first placement of the full design reported a worst setup slack of
-14.19 ns. The worst endpoints were SRAM control pins with a setup time of many
nanoseconds below zero::

    7.89 ^ u_thr.u_macro/A_CLK (RM_IHPSG13_1P_512x16_c2_bm_bist)
  -20.13  -12.24   library setup time

Before clock tree synthesis the clocks are ideal, but OpenSTA still takes the
clock slew from the port's driver (sg13g2_buf_4, from the SDC) loading every
sink of the net. That slew lies far outside the SRAM constraint tables
(0.008 to 0.595 ns), which then extrapolate to the values above. The same slew
also inflated clock-to-output and setup at every flop.

We set ``set_clock_transition 0.15`` on both clocks in ``open_stage``
(``flow/setup.tcl``), a typical leaf slew for the built tree. It is a flow
setting and not part of the SDC, because propagated clocks ignore it and
sign-off should see only what the tree gives.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at slow (ns)
     - Setup time at u_thr A_MEN (ns)
   * - port slew on ideal clocks
     - -14.19
     - -20.13
   * - 0.15 ns clock transition
     - -1.45 (after repair_design only)
     - 0.57

The RTL changed between the two runs, so only the SRAM setup figure compares
like with like. The 0.57 ns was read on the final placement of this session,
after the scan enable fix in ``scan_enable_tree.rst``.
