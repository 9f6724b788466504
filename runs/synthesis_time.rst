Synthesis time and the generic ABC pass
=======================================

The first synthesis of the full RTL (LANES = 2) took 15 minutes, which leaves
little of the 20 minutes that CI aims at. Yosys reported where it went::

    Time spent: 94% 2x abc (865 sec), 1% 65x opt_clean (17 sec), ...
    Took 74 seconds: abc -script .../abc_area.script -liberty ...

The Liberty mapping with the area script took 74 s. The other 790 s went to the
generic ``abc -fast`` that Yosys's ``synth`` runs in its fine stage, whose gates
are mapped again by the Liberty pass anyway. We set ``SYNTH_ARGS = -noabc`` in
``flow/config.mk`` to drop that pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis time
     - ABC time
     - Cell area after buffer removal
   * - without ``-noabc``
     - 15:08
     - 865 s
     - 1,125,431 um2
   * - with ``-noabc``
     - 3:06
     - 125 s
     - 1,166,062 um2

The two runs were 25 minutes apart while the RTL was still being edited (the
flop count moved from 7,807 to 7,999), so the 3.6% of area is not attributed to
the option alone. Timing of the two netlists was not compared.
