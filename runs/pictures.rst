Layout pictures and pin table
=============================

Both pictures in ``runs/`` show flow run 15 after its two ECO rounds (flow of
commit ``26c0ddd``, RTL of commit ``252f623``): ``csd_place.png`` from
``build/csd/5_place.def`` and ``csd_route.png`` from ``build/csd/9_final.gds``
with ``build/csd/9_final.def``. They were written by ``make place-image`` and
``make route-image``.

At README size the first pictures could not be read. The placement picture
drew every cell and macro as the same pale outline, so the core was one white
shape with the u_select fence on it, and the routed picture drew the macros'
own metal like the routing around them, with no names.

Placement picture
-----------------

``scripts/layout_image.py`` reads the placed DEF and draws its own layout of
filled boxes, so that nothing of the cells' insides is drawn. The standard
cells are colored by unit, the seven macros are gray with their instance
names (``u_res_f0_a`` for ``u_res_f0_a.u_macro``), the u_select region is
outlined and named, and black bars outside the outline mark the spans of the
pin groups (``cm in``, ``mf in`` and ``res out`` on the north edge, ``AHB``,
``clk, rst_n`` and ``scan`` on the west edge). A legend sits below.

Only 9,481 of the 75,302 cells carry their unit in their name. The other cells
(synthesized ``_123_`` cells, placement buffers, tie cells) take the unit that
most of their neighbours on signal nets have, round by round outwards from the
named cells. A macro pin counts for the SRAM wrappers, scan inputs and nets of
more than 32 pins are left out, and u_select, which has a group of its own,
takes no cell this way. On run 15 the script printed::

    image: 75302 cells, 9481 by name, 7 macros, 310 pins
    image: u_loader 774, u_lane0 23158, u_corr 26986, u_stat 16855, u_select 2794, u_result 397, u_regs 1976, SRAM wrappers 2284, other 78

We listed the 78 cells left gray from a run-time copy of the script. 60 are
tie cells that hold pins of u_select's flops but are not in its group, and
one is the tie cell of the constant ``hrdata`` bits. 15 are input, output and
wire buffers of wide nets, and the last two are the flops of ``u_rst_sync``.

Routed picture
--------------

``scripts/gds_image.py`` takes only the top level of the GDS, which holds the
routing and the grid, on Metal2, Metal3, Metal4, Metal5 and TopMetal1, with a
color each and a legend. Metal1 is left out because at this scale its rails
cover the rows. The macros are drawn over the straps that cross them, in gray
with a black outline and their instance names. The names and outlines come
from the routed DEF, and the script stops if a macro of the DEF does not sit
on a macro of the GDS or the counts differ. On run 15 it printed::

    image: wrote runs/csd_route.png (900 x 599, 225072 bytes)

Labels in both pictures come from KLayout's bitmap font, drawn once off screen
and turned into boxes, because the vector font of ``klayout.db`` has capitals
only. That way the upright macros get turned names.

==================  ======================  ======================  ======================  =========
picture             first version           run 14                  run 15                  run time
==================  ======================  ======================  ======================  =========
``csd_place.png``   900 x 580, 21,099 B     900 x 572, 160,500 B    900 x 572, 161,360 B    6.0 s
``csd_route.png``   900 x 578, 84,544 B     900 x 599, 211,036 B    900 x 599, 225,072 B    13.5 s
==================  ======================  ======================  ======================  =========

The run times are those of a second run of each script on run 15's files,
with the output in a work folder. Both second runs wrote the same bytes as
the pictures in ``runs/``. ``layout_image.py`` stopped with ``image: ... has
no region`` on a copy of run 14's DEF without its REGIONS section.

Pin table
---------

``scripts/pin_table.tcl`` writes ``doc/pins.rst`` from the final database. It
ran on ``build/csd/9_final.odb`` of run 15 (``make pin-table``)::

    pins: 310 signal pins (201 north, 109 west), 2 supply nets, written to doc/pins.rst

The table came out byte for byte as the one of run 14, because no pin has
moved. It took 3.4 s on run 14. The run on run 15 was not timed.

To see it fail, we copied run 14's database and, in the copy, moved the shape
of ``mf_data[5]`` to the west edge at y = 600 um. A second copy also had the
pin shapes of ``hsel`` removed. Both runs exited with status 1 and wrote no
table::

    pins: FAIL mf_data[5] is on the west edge at (0.50, 600.00), not on the north edge

    pins: FAIL hsel has no shape
    pins: FAIL mf_data[5] is on the west edge at (0.50, 600.00), not on the north edge

A missing database stops it with ``pins: no database ...``.

Not checked
-----------

- The unit of a cell without a unit name is a guess from its connections, so
  the borders between colors are approximate. A cell that drives a macro pin
  can be given to the SRAM wrappers although it belongs to the unit behind
  it.
- The placement picture is of the placed database, before the clock tree,
  the ECO rounds and the fillers.
- The routed picture shows no Metal1, no cell or macro inside and no pin.
- The failing runs of ``layout_image.py`` and of the pin table used run
  14's files and were not repeated on run 15. The stop of ``gds_image.py`` on
  a macro that the GDS does not have was never tried.
- The pin table's failing runs used two faults only. A pin with two shapes,
  a pin off every edge and a broken strap pitch stop it too, but were not
  tried.

Spare cells
-----------

From run 20 the placement picture draws every cell whose name holds
``spare_`` in black, over the unit colors, so that the general clusters, the
compare set in the ``u_select`` region and the copy set above it can be
seen. Both pictures are now run 22's (``make signoff`` at commit
``d0c7f04``), drawn from its ``5_place.def`` and its ``9_final.gds`` with
``9_final.def`` by the two scripts, run directly on that run's folder. The
same scripts run on the folder of run 23, release 1.1 (commit ``4676fb8``),
wrote both pictures byte for byte equal to these, so they are release 1.1's
as well::

    image: 74510 cells, 10964 by name, 7 macros, 310 pins
    image: u_loader 751, u_lane0 22509, u_corr 25572, u_stat 16743, u_select 2812, u_result 392, u_regs 719, SRAM wrappers 3451, other 77, spare cells 1484
