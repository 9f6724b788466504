Layout pictures and pin table
=============================

Both pictures in ``runs/`` show flow run 14 after its timing ECO (flow of
commit ``7cc84b0``, RTL of commit ``14d8a86``): ``csd_place.png`` from
``build/csd/5_place.def`` and ``csd_route.png`` from ``build/csd/9_final.gds``
with ``build/csd/9_final.def``.

At README size the earlier pictures could not be read. The placement picture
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

Only 9,491 of the 73,246 cells carry their unit in their name. The other cells
(synthesized ``_123_`` cells, placement buffers, tie cells) take the unit that
most of their neighbours on signal nets have, round by round outwards from the
named cells. A macro pin counts for the SRAM wrappers, scan inputs and nets of
more than 32 pins are left out, and u_select, which has a group of its own,
takes no cell this way. The script printed::

    image: 73246 cells, 9491 by name, 7 macros, 310 pins
    image: u_loader 726, u_lane0 22040, u_corr 26129, u_stat 16977, u_select 2804, u_result 384, u_regs 1880, SRAM wrappers 2232, other 74
    image: wrote runs/csd_place.png (900 x 572, 160500 bytes)

Of the 74 cells left gray, 60 are tie cells that hold pins of u_select's
flops but are not in its group. The others are mainly input buffers of wide
nets and the two flops of ``u_rst_sync``.

Routed picture
--------------

``scripts/gds_image.py`` takes only the top level of the GDS, which holds the
routing and the grid, on Metal2, Metal3, Metal4, Metal5 and TopMetal1, with a
color each and a legend. Metal1 is left out because at this scale its rails
cover the rows. The macros are drawn over the straps that cross them, in gray
with a black outline and their instance names. The names and outlines come
from the routed DEF, and the script stops if a macro of the DEF does not sit
on a macro of the GDS or the counts differ. It printed::

    image: wrote runs/csd_route.png (900 x 599, 211036 bytes)

Labels in both pictures come from KLayout's bitmap font, drawn once off screen
and turned into boxes, because the vector font of ``klayout.db`` has capitals
only. That way the upright macros get turned names.

==================  ======================  ======================  =========
picture             before                  after                   run time
==================  ======================  ======================  =========
``csd_place.png``   900 x 580, 21,099 B     900 x 572, 160,500 B    6.6 s
``csd_route.png``   900 x 578, 84,544 B     900 x 599, 211,036 B    15 s
==================  ======================  ======================  =========

Both scripts wrote the same bytes on a second run. ``layout_image.py`` stopped
with ``image: ... has no region`` on a copy of the DEF without its REGIONS
section.

Pin table
---------

``scripts/pin_table.tcl`` writes ``doc/pins.rst`` from the final database in
3.4 s. It ran on ``build/csd/9_final.odb`` of run 14::

    pins: 310 signal pins (201 north, 109 west), 2 supply nets, written to doc/pins.rst

To see it fail, we copied that database and, in the copy, moved the shape of
``mf_data[5]`` to the west edge at y = 600 um. A second copy also had the pin
shapes of ``hsel`` removed. Both runs exited with status 1 and wrote no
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
- The placement picture is of the placed database, before the clock tree and
  the fillers.
- The routed picture shows no Metal1, no cell or macro inside and no pin.
- The pin table's failing runs used two faults only. A pin with two shapes, a
  pin off every edge and a broken strap pitch stop it too, but were not
  tried.
