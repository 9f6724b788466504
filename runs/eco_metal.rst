Change order as a metal-only revision
=====================================

From release 1.1 the change order is built on the base revision's spare
cells (``spares.rst``) by ``eco/metal.tcl``, which changes only wires and
vias. The patch is the one of release 1.0: ``eco/patch.tcl`` cuts the
patched ``u_select`` at the base's own nets and lists 100 gates and 20
flops, now with every spare left out of its view of the database.

The stage
---------

- Each copied gate goes to a free spare of its function (a ``mux2_1`` of the
  patch may take a ``mux2_2`` of the set) and each new flop to a spare flop,
  from the change order's set only. The cell with the most pins already fixed
  goes first, to the free spare nearest them, and pairwise swaps within a
  function then shorten the half-perimeter wire length of the touched nets.
- A value of the statistic unit comes from the tap buffer on its net, so the
  base net keeps its load. A base net of 8 loads gives one ``u_select`` load
  and the new loads to a spare buffer, and a new net of more than 8 loads is
  split over spare buffers.
- The used spares' inputs leave their tie cells, except reset pins that stay
  at 1. A used flop keeps its clock leaf, scan enable and place in its chain.
- The patched register pins are simulated against the patched synthesis, and
  the stage stops if any instance of the start changed master, place or
  orientation, or if one was created.
- On a routed start the changed nets lose their wires and are routed again
  incrementally. A net over the antenna ratio takes the free diode of the set
  nearest to the gate's island (the wires on the violating layer and below
  that touch the gate's pin), up to three rounds. Fillers stay, and the base has no metal fill
  to redo. On a placed start the stage reports the patch on placement
  estimates (the placed trial).

The mapping was the same on run 19 and run 20: 120 cells on spares, wire
length 29,369 um after the first assignment and 28,574 um after four passes
of swaps (run 20), all 40 taps, 3 base nets of 8 loads (``pass[0]``,
``pass[2]``, ``pass[3]``) behind spare buffers, and 3 new nets split::

    frozen: copy set used 71 (1 a21o_1, 1 a21oi_1, 1 antennanp, 5 buf_4, 2 inv_1, 16 mux2_2, 5 mux4_1, 1 nand2_1, 16 nand2b_2, 1 nand3_1, 2 nor4_2, 1 or4_1, 19 sdfrbpq_1), left 34 (...)
    frozen: select set used 60 (1 and2_1, 5 buf_4, 31 mux2_1, 3 nand4_1, 4 nor2b_1, 1 sdfrbpq_1, 15 xnor2_1), left 34 (...)
    frozen: tap set used 40 (40 buf_8), left none
    frozen: general spare clusters untouched                     PASS (1188 cells and ties, 0 touched)

Left for later fixes in the set: 6 flops, 4 ``mux2_2``, 8 ``mux2_1``, 4
``nand2b_2``, 4 ``xnor2_1``, 2 ``mux4_1``, 2 ``buf_4``, one of each other
function and 28 of 29 diodes.

Trials
------

=============================  ======  ======  ======  ======  ======  ======
figure (ns)                    run 19  run 19  run 20  run 20  run 21  run 21
                               placed  routed  placed  routed  placed  routed
=============================  ======  ======  ======  ======  ======  ======
patch setup, slow              +0.312  +0.127  +0.092  +0.035  +0.426  +0.273
from the statistic unit        +0.312  +0.220  +0.346  +0.035  +0.676  +0.525
patch hold, fast               +0.230  +0.263  +0.249  +0.160  +0.220  +0.194
block setup after the change   n/a     +0.094  n/a     -0.009  n/a     +0.090
antenna nets left              n/a     1       n/a     0       n/a     0
=============================  ======  ======  ======  ======  ======  ======

Placed trials are on placement estimates of the tree database; routed trials
on the final database, extracted at sign-off's RC corners. Run 19's trials
ran on 4 threads (49 minutes for the routed one), run 20's on 8 (25
minutes) and run 21's on 4 (about 2 minutes placed and 30 minutes routed,
beside other runs).

Run 20's worst patch path is the copy of ``floor_value``. The tap took
``post_value`` two buffers down its tree, 1.1 ns after the value settles at
the root, and the copy flop's clock leaf is 0.3 ns earlier than the launch::

     7    0.118    0.610    0.646    9.488 v place17357/X (sg13g2_buf_1)
     8    0.046    0.248    0.477    9.965 v place17356/X (sg13g2_buf_1)
     1    0.026    0.048    0.220   10.185 v u_select/spare_tap_9/X (sg13g2_buf_8)
     1    0.009    0.073    0.185   10.370 v u_select/spare_copy_nand2b_2_16/Y (sg13g2_nand2b_2)
     1    0.009    0.095    0.240   10.610 v u_select/spare_copy_mux2_2_18/X (sg13g2_mux2_2)
                                     0.035   slack (MET)

The taps are now placed on the net of each tree that settles first
(``flow/place.tcl``). On run 20's placement that is the root net for every
bit read, 0.6 to 1.2 ns earlier than the branch the run took.

Run 21
------

Run 21's base has the taps on the earliest nets and the diodes spread
through each cluster. The change order on its final database (4 threads,
as ``make eco`` runs it) mapped the same 120 cells on the same masters, with
a wire length of 34,589 um after five passes of swaps, and routed 250 nets
again. The copy path from the statistic unit now has +0.525 ns, and the worst
patch path is the compare into ``floor_pick`` (+0.273 ns), from
``u_select/pass[1]`` through its five ``buf_1`` and the spare ``xnor2`` and
``mux2`` chain::

    final: 548 u_select endpoints, setup slack 0.273 ns (slow), hold slack 0.194 ns (fast)
    final: setup WNS 0.090 ns, TNS 0.000 ns (slow), hold WNS 0.044 ns (fast), 0.160 ns (slow)

The block's worst setup path after the change is the base's own (+0.091 ns
in the base). Seven nets broke the antenna ratio after the first route, one
after the second, and none after the third, with 8 of the 29 diodes used.
Run 22 (``signoff_run22.rst``) repeated this change order line for line.

Coupling and two routing trials on run 20
-----------------------------------------

On run 20 the sign-off parasitics show why the base path
``u_stat.d_last[29]`` to ``u_stat.divisor[12]`` lost 0.080 ns. None of its
nets was routed again, but the tap outputs now run beside them from the
drivers to the copy. One net of its chain went from 44.4 to 55.9 fF, of which
7.1 and 7.7 fF are coupling to ``u_select/spare_tap_0_out`` and
``spare_tap_1_out``. The change also rewired 144 nets whose connections did
not change, most of them clock nets far from the change (for example
``clknet_0_hclk``), because the router starts from 937 violations and rips
up neighbours. Those add a few ps to clock arrivals, which the common path
largely cancels.

Two changes to the routing of the stage were run on run 20 and compared by
the final stage's report at sign-off's RC corners:

====================================  ===========  =======================  ========================
trial                                 block setup  patch setup (u_select)   untouched nets rewired
====================================  ===========  =======================  ========================
stage as it is                        -0.009       +0.035                   144
double spacing on 136 long new nets   +0.019       +0.033                   350
every other net held                  -0.048       -0.048                   10
====================================  ===========  =======================  ========================

- Double spacing (a non-default rule of twice the minimum spacing on Metal1
  to Metal5, on every touched net whose pins span more than 30 um, set only
  for detailed routing since global routing stopped with GRT-0183 on such a
  net) recovered 0.028 ns of the coupling. The router needed 12 iterations
  in place of 4, rewired more of the neighbours, and the stage took 76 minutes
  on 4 threads beside other runs.
- Holding every other net (each made special in a scratch session from the
  DEF, the touched nets routed there and their wires copied back) kept all
  but 10 untouched nets as they were, and the base path recovered to
  +0.014 ns. The change's own wires then detoured around the held ones and
  the compare path into ``floor_pick`` missed by 0.048 ns.

Neither is in the stage. Run 21's base closes the change order with
+0.090 ns, and both would cost either routing time or the patch's own
margin. A later change whose wires cross a path with under 0.1 ns of margin
is the case that needs one of them.

The base path ``u_stat.d_last[29]`` to ``u_stat.divisor[12]`` met setup by
+0.071 ns in the base and missed by 0.009 ns in the change order. Nothing on
it changed connection. Its data arrival grew by 0.095 ns, a few ps at each of
its cells, from the coupling of the 249 nets that the change routed again
through the statistic unit (the tap outputs run from each driver to the
copy). The launch and capture clocks moved by 13 and 14 ps. A metal-only
change cannot size the path, so the base must keep margin where the change's
wires pass, or the change's nets must be routed with the others held. Neither
was tried yet.

The placed trial on run 20 found the compare path the worst (+0.092 ns):
``pass[1]`` through the base's threshold multiplexer, whose select runs
through a chain of five ``sg13g2_buf_1``, then an ``xnor2`` and six ``mux2``
of the ripple compare to ``floor_pick``. Routed, it had +0.197 ns.

Antennas
--------

On run 19 four long flop outputs from the copy to the compare broke the
ratio after routing. Three took a diode of the set and passed, and
``floor_valid`` still read 278 on Metal3 (limit 200) after three rounds: the
diodes at the edge of the compare cluster, 34 to 36 um from the gate, never
joined the Metal3 piece. ``repair_antennas -jumper_only``, which changes
layers and adds no cell, was tried on that database in a scratch session and
left the net over the ratio. The base now spreads each cluster's diodes
through its cells, so that every gate has one a few sites away
(``flow/spares.tcl``); that was not run yet. On run 20 one net broke the
ratio and passed with one diode 47.8 um from the gate.

Run 26 met the case of run 19 again. ``result_order[1]``, which the patch
takes to four ``mux4`` selects in the copy cluster, was routed as a 380 um
Metal3 run from the base gate ``_194516_`` to the cluster, joined to its
driver only on Metal4. The diodes nearest to the gate lay beside the driver,
260 to 270 um away, and after three rounds the gate still read 328.5 on
Metal3. The stage now measures each free diode's distance to the gate's
island, read from the net's wire paths before the net loses its wires. On
run 26's base the net took ``spare_copy_antennanp_7`` (12.7 um from the run)
and then ``spare_copy_antennanp_3`` (16.9 um), and the second check found no
net over the ratio. That trial ran the metal-only stage alone; the release
run repeats it from a clean build.

Checks on run 20
----------------

The sign-off command on ``signoff/csd_eco.toml``, with the groups that judge
the change and the layout (``--only``; the bench, coverage, mutants, DRC
and the record checks not run)::

    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.009027 ns (at least 0), u_stat.d_last[29]$_DFFE_PP_/Q
            to u_stat.divisor[12]$_DFFE_PP_/D; 1 of 14989 endpoints miss, by 0.009027 ns in all
    FAIL  frozen       7 of 16 items passed
            fail layer/Metal1: 323 changes: _022149_ (Via1_YY new at 896.64 1169.7), ... and 318 more
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed

``rtl`` proved the routed netlist against the patched RTL and ``equiv``
against the resynthesized patched netlist, with the floor registers on the
spares' names. ``gatesim`` ran the patched bench, with the dominance cases,
on the netlist.

That run had ``layers`` set to Metal1 to Metal5 and Via1 to Via4, as the
plan had put it, and ``frozen`` failed on every one of them (323 changes on
Metal1 and so on). The command holds the layers that it names unchanged, so
the list now names the layers above Metal5, which the change may not touch,
and ``base_layers`` holds the cells. With it ``frozen`` passed alone
(``--only frozen,goals``): 11 of 11 items, and the goals' figures::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=390

The other goals (burst, turnaround, die area) have no figure in such a run.

Our own checks passed on the change order's final database. The frozen check
held every connection outside ``u_select`` and the spares, found no clock net
over 8 sinks and listed the spares above; on a copy with one ``u_stat``
register input moved it failed as it must::

    frozen: connections outside u_select and the spares          PASS (236955 pins held, 0 changed)
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_2_2_0_hclk)
    frozen: connections outside u_select and the spares          FAIL (236955 pins held, 1 changed) (first: u_stat.d_last\[0\]$_DFFE_PP_/D on _091734_, now on _091649_)

The scan shift passed on all 8 chains of the change order's netlist, with
the same 7,232 flops as the base (the used spare flops were already in
their chains).

Not run
-------

- DRC, the views, and the bench, coverage and mutants of the patched
  configuration on run 20's metal-only revision. Run 22 ran them on the
  same change order as run 21's (``signoff_run22.rst``).
