Hand-off views
==============

``flow/views.tcl`` writes the views that chip integration takes (abstract LEF,
timing models, SPEF, netlists and constraints) from the final database into
``build/csd/views/``. Every view kind and corner runs in an openroad session of
its own, and a view reaches the folder only after it has been read back.

The final database did not exist yet. We built the views from a copy of
``6_cts.odb`` (placed, with the clock tree, not routed), taken from a flow run
whose RTL has changed since, with parasitics from global routing
(``estimate_parasitics -global_routing -spef_file``) standing in for the
extracted SPEF of all three corners. Extraction itself needs routing, so the
SPEF step was run on the routed ORFS ``gcd`` example of the same platform.

Views from the placed database
------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back
     - Session
   * - ``csd.lef``
     - 56,527 bytes
     - 312 pins, VDD and VSS on TopMetal1 only, obstructions on Metal1 to
       TopMetal1, size equal to the die (2,389.92 x 1,504.44 um)
     - 8 s
   * - ``csd.v``, ``csd_lvs.v``
     - 9.97 MB, 12.5 MB
     - ``csd.v`` links in OpenSTA with 85,128 instances, ``csd_lvs.v`` lists
       85,128 and has VDD and VSS
     - 8 s
   * - ``csd_slow.lib``, ``csd_typ.lib``, ``csd_fast.lib``
     - 210 kB each
     - every signal port is a pin in OpenSTA, 179 setup, 178 hold and 102
       clock-to-output arcs
     - 57 to 62 s
   * - ``csd_func.sdc``, ``csd_shift.sdc``
     - 127 kB each
     - a fresh session with the written file gives the same setup and hold
       WNS as the source constraints
     - 62 to 68 s
   * - ``csd_slow.spef`` (``gcd``)
     - 291 kB
     - 430 nets, equal to the routed signal nets of the database
     - 0.5 s

The placed database has no fill or antenna cells, so both netlists hold the
same instances here.

Each corner reads only its own Liberty, and the models differ as they should.
For the register output ``res_valid`` at 1 fF and the clock tree paths of
``clk``:

.. list-table::
   :header-rows: 1

   * - Model
     - clk to res_valid, rise (ns)
     - clk tree path min / max (ns)
   * - ``csd_slow.lib``
     - 3.913
     - 3.304 / 3.840
   * - ``csd_typ.lib``
     - 2.593
     - 2.251 / 2.609
   * - ``csd_fast.lib``
     - 1.867
     - 1.641 / 1.920

Removing the clock uncertainty from the constraints left ``csd_slow.lib``
unchanged byte for byte, so the models carry no uncertainty.

Out-of-context error at the outputs
-----------------------------------

The clock-to-output arcs count the driver's gate delay into the external load
only. The internal net of the output is left out. ``res_valid`` is driven by
its flop across 64.7 fF of wire, and at the slow corner, without derates and
with 1 fF on the port, the block's own timing gives::

    0.6137    4.1807 ^ u_result.res_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
              4.2101   data arrival time

against 3.913 ns in the model, so the model is 0.30 ns optimistic for setup
at the chip. The model's table for this port has the load axis of the
flop's own Liberty table, and it rises by the flop's 0.120 ns from 1 to
23.4 fF. Output buffers at the pins would make the internal nets short.

Faults the checks caught
------------------------

Each check was run once on a view spoiled after writing, and stopped the run
with an error and no view in the folder:

- LEF with VDD moved to Metal5, with the pin ``irq`` removed, or empty.
- SPEF from the unrouted database (RCX extracts nothing, empty file), and a
  SPEF with 85,305 nets against a database with no routed net.
- A SPEF with one renamed net, read by the timing model step.
- Liberty cut off in the middle (OpenSTA syntax error), and with ``irq``
  renamed.
- ``csd.v`` with one inverter removed (85,127 linked instances).
- SDC with the clk period changed (other slacks), and with a reference pin
  renamed (pin not found).

Not run
-------

- No view was built from a routed database of csd. The SPEF step, the net
  count against extraction and the models with extracted parasitics are
  still to be run on ``9_final.odb``.
- The platform's RC rules hold one process corner, so the three SPEF files
  will be equal. The corners differ only by Liberty.
- No timing model was compared with a chip-level run, and the shift mode has
  no model.

Views of run 14
---------------

``make views`` then ran on the final database of flow run 14 (after its
timing ECO) in 12 minutes. Every view passed its own check: the LEF reads
back with 312 pins and 6 obstructions, ``csd.v`` links 76,882 instances
(``csd_lvs.v`` lists all 454,409 with fill), each SPEF holds the 77,099 routed
signal nets of the database, and each Liberty view reads back with 322 pins
and 179 setup, 178 hold and 102 clock-to-output arcs. Inside the block the
sessions read setup -0.135 ns (slow), +1.801 ns (typical) and +2.202 ns
(fast), and hold +0.124, +0.096 and +0.040 ns. The SPEF files come from the
platform's nominal rules in every corner, so they are not sign-off's max and
min RC views.
