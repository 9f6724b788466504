Spare cells of the base revision
================================

Release 1.1 builds the change order as a metal-only revision, so the base
revision carries the cells that the change order needs, and spare clusters
for later fixes. ``flow/spares.tcl`` holds the mixes and the procedures,
``flow/global_place.tcl`` and ``flow/place.tcl`` place them, and
``scripts/check_spares.tcl`` (``make check-spares``) checks them. The
figures below come from run 20's placement (commit ``8812df5``) unless a
line names another run.

The change order's set
----------------------

The set is sized from the patch's own cones, cut at the base's nets as the
1.0 change order cuts them (``eco/patch.tcl`` on run 18's final database,
100 gates and 20 flops), not from a synthesis of the whole patched
``u_select``. Each master of the cones gets a quarter more, rounded up, at
the drive that the 1.0 post-route stage chose where it sized one up
(``mux2`` and ``nand2b`` of the copy at drive 2, ``nor4`` at drive 2). The
cones split at the copy's registers: the cells in the fan-in of
``floor_value``, ``floor_high``, ``floor_late`` and ``floor_valid`` form the
copy, the rest the compare and the threshold multiplexer.

==============  ===========  ========  ================  ==========
master          1.0 copy     copy set  1.0 compare       select set
==============  ===========  ========  ================  ==========
sdfrbpq_1       19           24        1                 2
mux2            16           20 (_2)   31                39 (_1)
nand2b          16           20 (_2)
xnor2_1                                15                19
mux4_1          5            7
nor2b_1                                4                 5
nand4_1                                3                 4
nor4            2            3 (_2)
inv_1           2            3
a21oi_1         1            2
a21o_1          1            2
nand3_1         1            2
or4_1           1            2
nand2_1         1            2
and2_1                                 1                 2
==============  ===========  ========  ================  ==========

Buffers and diodes come from the 1.0 ECO's own figures. It used 17
buffers: 7 tap buffers, 3 buffers that split base nets of 8 loads and 7
fanout buffers of its repair. The set has a tap buffer (``sg13g2_buf_8``,
the size that the 1.0 post-route stage gave a tap) on each of the 40
statistic-unit nets that the copy reads (``entry_value[31:8]`` and
``entry_write[15:0]``), and 12 ``sg13g2_buf_4`` for splits and fanout.
The 1.0 antenna repair needed 11 to 23 diodes, and the set holds 29
``sg13g2_antennanp`` (12 in the copy, 17 in the region).

Where the set stands
--------------------

- The taps are placed after placement repair, beside the final driver of
  each tapped net, with their inputs on the net and their outputs open, so
  the base closes with their load. A signal is tapped on the net of its
  buffer tree that has room for a load and whose driver is nearest the copy.
- The copy's cells stand in one cluster at the middle of the taps' drivers,
  legalized with every other cell held, so only register outputs cross to
  the region. In run 20 that middle is (1,438, 898) um, 54 um above the
  region's north edge.
- The compare set stands at the middle of the ``u_select`` region, in its
  group, fixed before global placement.
- The copy's flops take the ungated ``clk`` and join the chain after the
  nearest ``clk`` flop. The compare set's flops are stitched by location
  like every other flop.

General clusters
----------------

Each cluster holds two scan flops, two NAND2, two NOR2, two inverters, one
MUX2, one XOR2, one AOI21, one OAI21, one ``buf_4`` and one diode, with its
own tie cells. The clusters stand on a hexagonal lattice (pitches of 260 and
225 um) whose points lie within 150 um of every point of the core. Each
point moves to the nearest place where the cluster fits, clear of the
macros by 20 um and of the channels between facing macros and 60 um beyond
their ends. Where a row then lies more than 150 um from every cluster, on a
20 um grid of row points, a cluster goes to the middle of the uncovered
points. Run 20 has 51 lattice clusters and 15 of these, 66 in all, with 660
spare cells and 264 tie cells (1.1% of the 59,570 logic cells). After global
placement each cluster takes the name of the unit whose registers surround
it, and its flops take that unit's clock (``hclk`` for ``u_regs``).

The first placement (run 19) had only the lattice. Its spare check found
396 cells more than 160 um from a cluster, the farthest a tie cell of a
macro pin at 226.8 um, mostly in the strip between the north macros and at
the macro edges, which is why the second step was added.

The spare check on run 20's placement::

    spares: general clusters as spare_general_mix                PASS (66 clusters, 0 differ)
    spares: spare inputs on ties of their own cluster            PASS (2152 inputs, 0 elsewhere)
    spares: tie nets at most 8 loads                             PASS (321 ties, largest 8, u_select/spare_copy_tielo_15_net)
    spares: tap inputs on statistic-unit nets                    PASS (40 taps, 0 off a statistic net, 0 signals untapped, 0 tapped twice)
    spares: spare flop clocks ungated, hclk for u_regs, clk else PASS (146 on clk, 12 on hclk, 0 wrong)
    spares: spare flops in scan chains of their own clock        PASS (7232 flops in 8 chains, 0 spares misplaced)
    spares: taps within 20 um of their drivers                   PASS (farthest 12.9 um, u_select/spare_tap_12 from place17365)
    spares: cells within 160 um of a general cluster             PASS (72833 cells, 0 beyond, farthest 151.8 um, u_res_f1_a.a_rdata\[2\]$_DFFE_PP_ at (2092.1, 1011.1), nearest u_stat.spare_41)
    spares: general set, 66 clusters (u_corr 22, u_stat 13, u_lane0 21, u_loader 2, u_regs 6, u_select 2), 924 cells

The tolerance of 10 um on the reach covers the offset of a cluster's cells
from its point. On a copy of run 19's tree database in which one ``clk``
spare flop was stitched into the ``hclk`` chain (``scripts/spare_fault.tcl``,
as ``make check-spares-selftest`` runs it), the check failed as it must::

    spares: chain of u_corr.spare_02_sdfrbpq_1_0                 FAIL u_corr.spare_02_sdfrbpq_1_0 on clk, in chain 7 (scan_in[7]) of hclk (107 of 108 flops on hclk)

``runs/csd_place.png`` shows run 20's placement with the spare cells in black.

Spares in the RTL or in the flow
--------------------------------

Before the first full run, ``rtl``, ``equiv`` and ``structure`` of the
sign-off command ran on run 19's placed database with the spares in it
(``-D stage``, commit ``8b18954``)::

    PASS  structure    7 of 7 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  rtl          7 of 7 items passed, 159 s

No spare register appeared among the points that the checks left unproved.
A spare flop's data input is tied and its output feeds only its scan
successor, so in functional mode no output or register depends on it. The
flow therefore inserts the spares, the RTL is unchanged, and both
configurations say so beside their ``[[inserted]]`` entry. The first try
stopped in netlist reading, because a tie cell and its net shared a name;
the tie nets are now named with ``_net``.

Run 19's final database passed every check of the sign-off command that was
run on it (all but ``bench``, ``coverage``, ``mutants``, ``drc`` and the
record checks), among them ``lvs``, ``electrical`` and ``routing``, with
setup at +0.094 ns and hold at +0.051 ns. Its ``goals`` check failed only
because the bench was not run, so the burst and turnaround figures were
missing.

Repairs and the spares
----------------------

In run 20 the placement stage's repair sized one spare flop up to
``sg13g2_sdfrbpq_2``, where it drives a long hop of its scan chain, and the
fixed flop then overlapped its neighbour (``DPL-0033``). A spare cannot be
held with ``dont_touch``, because the tree must connect its clock and hold
repair must buffer its scan input (run 19 has delay cells on the scan inputs
of 21 spare flops). Every stage that repairs now gives each spare back the
master that its name states before it legalizes (``spare_restore``), and
the repair buffers the net instead.

Not checked
-----------

- The tap buffers load the statistic unit's write nets from the start. Their
  cost to the base's paths was not measured apart from the rest of the run.
