Hand-off views
==============

``flow/views.tcl`` writes the views of ``csd`` that chip integration takes,
and ``make views`` runs it into ``build/csd/views/``. Each view kind and each
corner is an openroad session of its own. A view is written and checked in a
work folder and reaches the views folder only when its checks pass.

All figures below come from the final database of run 15
(``build/csd/9_final.odb``, flow of commit ``26c0ddd``, after its two ECO
rounds). ``make views`` wrote the views on 4 threads with ``flow/views.tcl``
as it stands since run 14's views. Our comparisons with sign-off's files and
with the block ran on 2 threads in a work folder.

Views of run 15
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
   * - ``csd.v``, ``csd_lvs.v`` (9.5 MB, 33.7 MB)
     - ``write_verilog``, without fill, decap and antenna cells for
       simulation, with every cell and the supplies for LVS
     - ``csd.v`` links 79,331 instances in OpenSTA, as many as the database
       has cells other than fill, decap and antenna cells (79,324 standard
       cells and 7 macros). ``csd_lvs.v`` lists all 451,949 and has VDD and
       VSS.
   * - ``csd_slow.spef``, ``csd_fast.spef``, ``csd_typ.spef`` (82 MB each)
     - Extraction with the platform's rules, capacitance scaled by 1.12, 0.88
       and 1.0, resistance at nominal
     - 79,545 nets, equal to the routed signal nets (of 79,628 nets). Total
       capacitance 754.6, 592.9 and 673.7 pF, 1.120, 0.880 and 1.000 times
       the nominal extraction. Equal to sign-off's own files (below).
   * - ``csd_slow.lib``, ``csd_fast.lib``, ``csd_typ.lib`` (210 kB each)
     - ``write_timing_model`` in the func mode, with the corner's own SPEF
     - 322 pins, 179 setup, 178 hold and 102 clock-to-output arcs. Port
       timing equal to the block's within 0.45 ps (below).
   * - ``csd_func.sdc``, ``csd_shift.sdc`` (133 kB each)
     - ``write_sdc`` after the tree, at the slow corner with ``csd_slow.spef``
     - A fresh session with the written file gives the same slacks: setup
       WNS -0.001 ns and hold WNS +0.144 ns (func), +3.706 and +0.144 ns
       (shift).

Going by the times of the log files, a session took 10 s for the LEF, 15 s
for the netlists, 39 to 42 s for a SPEF, 107 to 116 s for a timing model
with its checks, and 77 to 84 s for a constraints file. The whole of ``make
views`` took 10 min 46 s.

The abstract by itself obstructs the bounding box of the block's shapes on
every layer from Metal1 to TopMetal1. In run 14 that left the east margin (x
from 2,347.2 um to the die's edge at 2,357.28 um) open on every layer and
laid a TopMetal1 obstruction over the supply straps that are the block's
pins. TopMetal1 now holds only the pins, so the chip may route TopMetal1
between the straps and lands its TopVia2 on them.

Parasitics at sign-off's corners
--------------------------------

Sign-off's parasitics of run 15 (``build/signoff/csd/parasitics/``) are one
extraction of the final layout with the platform's rules, written three times.
The files differ only in their capacitance unit: ``*C_UNIT 1.12 PF`` for the
slow corner (maximum RC), ``0.88 PF`` for the fast one (minimum RC) and
``1 PF`` for typical. Resistance stays at nominal in all three, and the via
resistances it sets are those of the technology LEF.

The views scale ground and coupling capacitance in the extraction with
``adjust_rc`` and keep the unit at 1 pF, which every reader takes. The SPEF
step checks that the totals moved by exactly the corner's factor, that the
resistance did not move, and that the file holds what the extraction holds
to 0.1%. Since run 15 the flow's own ``8_eco_slow.spef`` and
``8_eco_fast.spef`` are scaled the same way, but they cannot stand in for the
views. They come from ``8_eco.odb``, before the final stage prefixes the 24
net names that begin with a digit, and there is no typical file.

We compared each view with sign-off's file line by line, with a script of our
work folder. It requires equal names, ports, connections, nodes and
resistors, and capacitances equal within 2e-5 of their value after each
file's unit is applied:

======================  ==========================  ======================================
view                    against                     result
======================  ==========================  ======================================
``csd_slow.spef``       ``slow_1p08V_125C.spef``    worst net total 0.0010 fF apart
``csd_fast.spef``       ``fast_1p32V_m40C.spef``    worst net total 0.0009 fF apart
``csd_typ.spef``        ``typ_1p20V_25C.spef``      equal
======================  ==========================  ======================================

Names, nodes and all 366,977 resistors are equal. The 1,706,378 capacitances
(446,522 to ground, 1,259,856 coupling entries) differ by rounding only, at
most 0.0008 fF or 6e-6 of the value.

Apart from the date, the headers differ in the divider, ``*DIVIDER |`` in
sign-off's files and ``/`` in the views. The names are written the same in
both, and OpenSTA reads either file with no warning and the same 378 drivers
without parasitics. They have no load: 297 dummy clock loads of the tree, the
64 unused ``B_DOUT`` pins of ``u_corr_a`` and ``u_corr_b``, and 17 inputs the
block does not read.

The script stopped with an error on ``csd_slow.spef`` against the typical
file ("a capacitor differs by more than 2e-05 relative", 14.263 fF at worst)
and on a copy of ``csd_slow.spef`` with one resistor raised by half (its
line ``1 *199657:X *1:10 60.858`` against ``40.572`` in sign-off's file).

The SDC step reads setup WNS -0.001 ns at slow with ``csd_slow.spef`` and the
func constraints, which is sign-off's -0.0007 ns for run 15. We timed the
written ``csd_func.sdc`` once more with each view and with sign-off's file of
the same corner. Both gave the same figures, which are sign-off's:

=======  ===========  ===========  =========================================
corner   check        slack (ns)   endpoint
=======  ===========  ===========  =========================================
slow     setup        -0.00071     ``u_corr.g_coefficient[12].word[4]``
slow     hold         +0.14360     ``u_res_f1_b.u_macro/A_DIN[19]``
fast     hold         +0.03523     ``u_res_f1_a.u_macro/B_DIN[22]``
=======  ===========  ===========  =========================================

Timing models
-------------

Each corner's model is written in a session that holds that corner alone,
with its own SPEF read before the constraints. The constraints are a run-time
copy of the func SDC with two lines taken out:

- ``set_driving_cell``, because ``write_timing_model`` counts the clock
  port's driving cell into every arc.
- ``set_load`` on the outputs. The model takes each output's arrival at the
  load that the port has and extends it along the driver's table from the
  port's own wire, which it gives as the pin's capacitance (1.6 fF on
  ``res_valid`` at slow). A timer then adds that capacitance to the load, so
  a load left on the port while the model is written is counted twice. In
  run 14 the constraints' 10 fF left in place made the outputs 51 ps late.

The wires to the ports are in the models. Every timed output has its own
buffer at the pin, so its port wire is short (1.0 to 2.3 fF at slow), and
input pins carry the wire inside the block (199.1 fF on ``cm_data[10]``).
Nine bits of ``hrdata`` (18, 19, 21, 23, 26 to 29 and 31) are held low by one
tie cell. They have no arc, and each shows the whole tie net, 187.6 fF at
slow.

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
written with the derates removed was byte for byte the same in run 14. The
step fails if a figure exists on one side only or if any two differ by more
than 5 ps.

=======  ========  =======================================  =====================
corner   figures   largest difference, model - block        clk to res_valid, rise
=======  ========  =======================================  =====================
slow     136       -0.45 ps (``mf_ready``, max rise)        3.783 ns (block 3.783)
typ      136       -0.34 ps (``res_last``, max rise)        2.369 ns (block 2.369)
fast     136       -0.37 ps (``res_data[63]``, max rise)    1.599 ns (block 1.600)
=======  ========  =======================================  =====================

Each model has its own corner's delays. For the rising edge, the clock tree
paths of ``clk`` are 2.536 / 3.196 ns (min / max) in ``csd_slow.lib``,
1.621 / 2.044 ns in ``csd_typ.lib`` and 1.109 / 1.407 ns in
``csd_fast.lib``, and those of ``hclk`` 0.358 / 0.368 ns at slow. At slow we
compared them with ``report_clock_latency`` on the block without derates.
The earliest and latest latency agree to the model's five decimals on both
edges of ``clk`` and ``hclk``. The spread on ``clk`` runs from
``u_corr.divide_code[3]`` to the lane's pivot words.

Run 14's first models and res_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first models of run 14 were written with the nominal SPEF and with 10 fF
on the outputs. Against run 14's block at sign-off's slow corner, with the
output figures at 10 fF:

===============================  ============  =========  =================  ==============
figure (slow, run 14)            first model   new model  block, no derates  block, derates
===============================  ============  =========  =================  ==============
clk to res_valid, rise           3.613         3.656      3.656              3.839
clk to cm_ready, rise            3.852         3.919      3.919              4.115
cm_last setup, rise              0.240         0.389      0.389              0.674
cm_last hold, rise               1.213         1.163      1.163              1.377
largest difference, no derates   -0.149        -0.0004
===============================  ============  =========  =================  ==============

All figures are in ns. The first model read 0.23 ns short of the block's
derated 3.839 ns on ``res_valid``. 0.18 ns of that is the 5% late derate,
which the model does not carry. The rest is the nominal RC (0.09 ns) less the
10 fF counted twice (0.05 ns). Its worst was at the inputs, where the nominal
RC put ``cm_last`` setup 0.149 ns short.

What the models leave to the chip
---------------------------------

We timed the sampled ports of run 15's block once more at slow and fast with
the derates of the func constraints and without clock uncertainty.

- Derates and clock uncertainty. The chip's own 5% cell derate on the model's
  clock-to-output arcs gives back the block's derated arrival (3.783 x 1.05 =
  3.972 ns on ``res_valid`` late, as in the block, and 3.594 ns early, also
  as in the block). The setup and hold arcs are timing checks, which a
  cell-delay derate does not touch. Against the block with its derates, they
  are short by up to 0.302 ns for setup and 0.214 ns for hold at slow (both
  at ``cm_last``), and by 0.121 and 0.091 ns at fast.
- The bound on ``rst_n``. The block holds it to 8 ns with the clock latency
  ignored. The model turns it into a setup arc against ``clk`` (-2.168 ns
  rise at slow, where the block reads 0.979 ns). The step lists it and does
  not judge it. The chip needs its own bound on the reset.
- Ideal clocks. With ideal clocks the timer takes the clock tree paths off
  the model's arcs, as it should before the chip's tree is built. The chip
  must time the block with propagated clocks afterwards.

Faults the checks caught
------------------------

Each check was run once on a spoiled view of run 14, from a run-time copy of
the script in a work folder. Each run stopped with an error and left no view.
``flow/views.tcl`` has not changed since, and the faults were not run again on
run 15.

- SPEF with only the coupling capacitance scaled: "scaled extraction has
  715926.8 fF ... against 683233.6 fF ... at nominal, for a factor of 1.12".
- SPEF with one net's total changed in the written file: "csd_fast.spef
  holds 602234.0 fF, the scaled extraction 601245.6 fF".
- Model written with the constraints' 10 fF on the outputs: "differs from the
  block by 50.78 ps at cm_ready min rise".
- Run 14's first ``csd_slow.lib`` in place of the new one: "differs from the
  block by -149.31 ps at cm_last clk setup rise".
- Model with the setup arc of ``cm_last`` removed: "cm_last clk setup rise is
  timed only in the block", for both edges.
- LEF with the abstract's own obstructions: "csd.lef obstructs over the outline
  and has 6 obstructions, for Metal1 Metal2 Metal3 Metal4 Metal5".

Not checked
-----------

- Only the sampled ports were compared with the block. The other bus bits
  and the output transition tables were not, and the input pin capacitances
  were looked at by hand only.
- The clock tree paths were compared with the block at slow only.
- No chip-level run has read the views, and no model was compared with flat
  timing of a chip. Only OpenSTA has read the SPEF with its ``/`` divider.
- The shift mode has no timing model.
- ``csd.lef`` has no antenna values, since the abstract writes none. No chip
  router has been run against its open TopMetal1.
- The fast corner pairs -40 C cell Liberty with -55 C memory Liberty, as the
  flow does, because the kit has no fast cell Liberty at -55 C.
- The views of the change-order revision (``make eco-views``) were not made
  in this run.

Views of run 18
---------------

Run 18 (``release_1.0.rst``) built the views of both revisions with ``make
views`` and ``make eco-views`` as part of ``make signoff``. Every view was
read back and passed its checks. The Liberty models of both revisions had 322
pins, 179 setup, 178 hold and 102 clock-to-output arcs, and lay within 0.47 ps
(slow), 0.44 ps (typical) and 0.35 ps (fast) of the block's own timing on 136
figures a corner. The comparisons with sign-off's files described above were
not repeated on run 18.
