Hand-off views
==============

``flow/views.tcl`` writes the views of ``csd`` that chip integration takes,
and ``make views`` runs it into ``build/csd/views/``. Each view kind and each
corner is an openroad session of its own. A view is written and checked in a
work folder and reaches the views folder only when its checks pass.

All figures below come from the final database of run 14
(``build/csd/9_final.odb``, flow of commit ``7cc84b0``, after its timing ECO),
copied to a folder of our own and written with ``flow/views.tcl`` as of this
record, on 2 threads.

Views of run 14
---------------

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
     - Check and result
   * - ``csd.lef`` (56,407 bytes)
     - ``write_abstract_lef``, then its obstructions are replaced by Metal1 to
       Metal5 over the whole outline
     - Read back with the kit's technology LEF alone. Size equal to the die
       (2,357.28 x 1,481.76 um), 312 pins for 312 ports, signal pins on
       Metal3 and Metal4, VDD and VSS on TopMetal1 only, exactly five
       obstructions, each the outline on one of Metal1 to Metal5.
   * - ``csd.v``, ``csd_lvs.v`` (9.3 MB, 33.7 MB)
     - ``write_verilog``, without fill, decap and antenna cells for
       simulation, with every cell and the supplies for LVS
     - ``csd.v`` links 76,882 instances in OpenSTA, as many as the database
       has cells other than fill and antenna cells. ``csd_lvs.v`` lists all 454,409 and has VDD and VSS.
   * - ``csd_slow.spef``, ``csd_fast.spef``, ``csd_typ.spef`` (81 MB each)
     - Extraction with the platform's rules, capacitance scaled by 1.12, 0.88
       and 1.0, resistance at nominal
     - 77,099 nets, equal to the routed signal nets. Total capacitance 765.2,
       601.2 and 683.2 pF, 1.120, 0.880 and 1.000 times the nominal
       extraction. Equal to sign-off's own files (below).
   * - ``csd_slow.lib``, ``csd_fast.lib``, ``csd_typ.lib`` (210 kB each)
     - ``write_timing_model`` in the func mode, with the corner's own SPEF
     - 322 pins, 179 setup, 178 hold and 102 clock-to-output arcs. Port
       timing equal to the block's within 0.43 ps (below).
   * - ``csd_func.sdc``, ``csd_shift.sdc`` (128 kB each)
     - ``write_sdc`` after the tree, at the slow corner with ``csd_slow.spef``
     - A fresh session with the written file gives the same slacks: setup
       WNS -0.365 ns and hold WNS +0.155 ns (func), +3.977 and +0.155 ns
       (shift).

A session took 10 to 11 s for the LEF and the netlists, 33 to 39 s for a
SPEF, 100 to 121 s for a timing model with its checks, and 76 to 93 s for a
constraints file.

The abstract by itself obstructed the bounding box of the block's shapes on
every layer from Metal1 to TopMetal1. That left the east margin (x from
2,347.2 um to the die's edge at 2,357.28 um) open on every layer and laid a
TopMetal1 obstruction over the supply straps that are the block's pins.
TopMetal1 now holds only the pins, so the chip may route TopMetal1 between
the straps and lands its TopVia2 on them.

Parasitics at sign-off's corners
--------------------------------

Sign-off's parasitics of run 14 (``build/signoff/csd/parasitics/``) are one
extraction of the final layout with the platform's rules, written three times.
The files differ only in their capacitance unit: ``*C_UNIT 1.12 PF`` for the
slow corner (maximum RC), ``0.88 PF`` for the fast one (minimum RC) and
``1 PF`` for typical. Resistance stays at nominal in all three, and the via
resistances it sets are those of the technology LEF.

The earlier views were the nominal extraction in every corner. The flow's
``8_route_slow.spef`` and ``8_route_fast.spef`` do not serve either, because
they come from ``8_route.odb`` (before the ECO) and also scale the resistance
(1.11 and 0.89). The views scale ground and coupling capacitance in the
extraction with ``adjust_rc`` and keep the unit at 1 pF, which every reader
takes. The SPEF step checks that the totals moved by exactly the corner's
factor, that the resistance did not move, and that the file holds what the
extraction holds to 0.1%.

We compared each view with sign-off's file line by line:

======================  ==========================  =======================
view                    against                     result
======================  ==========================  =======================
``csd_slow.spef``       ``slow_1p08V_125C.spef``    worst capacitance 0.0010 fF apart
``csd_fast.spef``       ``fast_1p32V_m40C.spef``    worst capacitance 0.0009 fF apart
``csd_typ.spef``        ``typ_1p20V_25C.spef``      equal
======================  ==========================  =======================

Names, nodes and all 363,688 resistors are equal, and the 1,692,027
capacitances differ by rounding only. With ``csd_slow.spef`` and the func
constraints, the SDC step reads setup WNS -0.365 ns at slow, which is
sign-off's figure for run 14.

Timing models
-------------

Each corner's model is written in a session that holds that corner alone,
with its own SPEF read before the constraints. The constraints are a run-time
copy of the func SDC with two lines taken out:

- ``set_driving_cell``, because ``write_timing_model`` counts the clock
  port's driving cell into every arc.
- ``set_load`` on the outputs. The model takes each output's arrival at the
  load that the port has and extends it along the driver's table from the
  port's own wire, which it gives as the pin's capacitance (1.4 fF on
  ``res_valid`` at slow). A timer then adds that capacitance to the load, so
  a load left on the port while the model is written is counted twice. With
  the constraints' 10 fF in place the outputs came out 51 ps late.

The wires to the ports are in the models. Every output has its own buffer at
the pin, so its port wire is short (1.0 to 5.7 fF at slow), and input pins carry the
wire inside the block (169.7 fF on ``cm_data[41]``).

Against the block
~~~~~~~~~~~~~~~~~

The lib step then times a sample of ports twice with the same procedure: the
model instantiated in a wrapper netlist (in ``sta``, clocks propagated), and
the block itself (in openroad, on the same database and SPEF). The sample is
every single port and the first and last bit of each bus, 26 inputs and 13
outputs, apart from the clocks. Setup and hold at an input are taken against
each clock with the input delay at zero, and the latest and earliest arrival
at an output at the constraints' 10 fF. The block is timed without derates
and clock uncertainty, because ``write_timing_model`` leaves both out: a model
written with the derates removed was byte for byte the same. The step fails
if a figure exists on one side only or if any two differ by more than 5 ps.

=======  ========  ==================================  =====================
corner   figures   largest difference, model - block   clk to res_valid, rise
=======  ========  ==================================  =====================
slow     136       -0.42 ps (``res_last``, max rise)   3.656 ns (block 3.656)
typ      136       -0.43 ps (``res_valid``, max rise)  2.283 ns (block 2.284)
fast     136       -0.33 ps (``res_last``, max rise)   1.538 ns (block 1.538)
=======  ========  ==================================  =====================

Each model has its own corner's delays. The clock tree paths of ``clk`` are
2.415 / 3.149 ns (min / max) in ``csd_slow.lib``, 1.548 / 2.010 ns in
``csd_typ.lib`` and 1.060 / 1.376 ns in ``csd_fast.lib``. At slow we compared
them once by hand with the earliest and latest clock arrival at the block's
registers, and they agree to the model's five decimals for ``clk`` and
``hclk``.

The earlier models and res_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run-14 models in ``build/csd/views`` were written with the nominal SPEF
and with 10 fF on the outputs. Against the block at sign-off's slow corner,
with the output figures at 10 fF:

===============================  ============  =========  =================  ==============
figure (slow)                    run-14 model  new model  block, no derates  block, derates
===============================  ============  =========  =================  ==============
clk to res_valid, rise           3.613         3.656      3.656              3.839
clk to cm_ready, rise            3.852         3.919      3.919              4.115
cm_last setup, rise              0.240         0.389      0.389              0.674
cm_last hold, rise               1.213         1.163      1.163              1.377
largest difference, no derates   -0.149        -0.0004
===============================  ============  =========  =================  ==============

All figures are in ns. The run-14 model read 0.23 ns short of the block's
derated 3.839 ns on ``res_valid``. 0.18 ns of that is the 5% late derate,
which the model does not carry. The rest is the nominal RC (0.09 ns) less the
10 fF counted twice (0.05 ns). The worst of the run-14 model was at the
inputs, where the nominal RC put ``cm_last`` setup 0.149 ns short.

What the models leave to the chip
---------------------------------

- Derates and clock uncertainty. The chip's own 5% cell derate on the model's
  clock-to-output arcs gives back the block's derated arrival (3.656 x 1.05 =
  3.839 ns on ``res_valid`` late, 3.473 against 3.474 ns early). The setup
  and hold arcs are timing checks, which a cell-delay derate does not touch.
  Against the block with its derates, they are short by up to 0.290 ns for
  setup and 0.214 ns for hold at slow (both at ``cm_last``), and by 0.116 and
  0.086 ns at fast.
- The bound on ``rst_n``. The block holds it to 8 ns with the clock latency
  ignored. The model turns it into a setup arc against ``clk`` (-2.093 ns
  rise at slow, where the block reads 0.974 ns). The step lists it and does
  not judge it. The chip needs its own bound on the reset.
- Ideal clocks. With ideal clocks the timer takes the clock tree paths off
  the model's arcs, as it should before the chip's tree is built. The chip
  must time the block with propagated clocks afterwards.

Faults the checks caught
------------------------

Each check was run once on a spoiled view, from a run-time copy of the script
in our own folder. Each run stopped with an error and left no view:

- SPEF with only the coupling capacitance scaled: "scaled extraction has
  715926.8 fF ... against 683233.6 fF ... at nominal, for a factor of 1.12".
- SPEF with one net's total changed in the written file: "csd_fast.spef
  holds 602234.0 fF, the scaled extraction 601245.6 fF".
- Model written with the constraints' 10 fF on the outputs: "differs from the
  block by 50.78 ps at cm_ready min rise".
- The run-14 ``csd_slow.lib`` in place of the new one: "differs from the block
  by -149.31 ps at cm_last clk setup rise".
- Model with the setup arc of ``cm_last`` removed: "cm_last clk setup rise is
  timed only in the block", for both edges.
- LEF with the abstract's own obstructions: "csd.lef obstructs over the outline
  and has 6 obstructions, for Metal1 Metal2 Metal3 Metal4 Metal5".

Not checked
-----------

- Only the sampled ports were compared with the block. The other bus bits
  and the output transition tables were not, and the input pin capacitances
  were looked at by hand only.
- The clock tree paths were compared with the block at slow only, once.
- No chip-level run has read the views, and no model was compared with flat
  timing of a chip.
- The shift mode has no timing model.
- ``csd.lef`` has no antenna values, since the abstract writes none. No chip
  router has been run against its open TopMetal1.
- The fast corner pairs -40 C cell Liberty with -55 C memory Liberty, as the
  flow does, because the kit has no fast cell Liberty at -55 C.
