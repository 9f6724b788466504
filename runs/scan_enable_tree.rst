Unbuffered scan enable
======================

After the clock slew fix, one placement still reported -7.44 ns, again at the
threshold macro::

    0.010   11.588    0.063    0.546 v _276968_/Y (sg13g2_nor2_2)
           15.451    0.000    0.547 v u_thr.u_macro/A_MEN
                   -14.778   -6.890   library setup time

The NOR gate drives 10 fF, so its own arc cannot give 11.6 ns. Its other input
is scan_en, which the RTL uses to hold the SRAM enables off during shift. With
``set_case_analysis 0`` on scan_en from the functional SDC, repair_design left
the net alone, so one port drove 8,200 SCE pins. OpenSTA still propagates the
slew of that constant net into the gate's output slew.

The flow now unsets the case analysis on scan_en after reading the SDC
(``open_stage`` in ``flow/setup.tcl``). The net is buffered like any other, and
the shift paths (Q to SCD) are timed in the flow, which the hold repair after
the tree will need. test_mode keeps its case analysis, because freeing it would
time rst_n to every flop through the reset bypass.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at slow (ns)
     - TNS (ns)
     - Worst endpoint
   * - scan_en held at 0
     - -7.436
     - -15.228
     - u_thr.u_macro A_MEN
   * - scan_en free
     - -0.247
     - -3.539
     - u_corr.scaled_im[31]

The sign-off modes keep their case analysis: both SDC files are unchanged.
