Olivine-CSD integration notes
=============================

The block is hardened once and placed twice on the chip. Each instance is a
flat ``csd`` level with its own streams, AHB-Lite port, interrupt and scan
ports. The outline is 2,357.28 x 1,481.76 um, and the core sits 10.08 um inside
it on the west and east edges and 11.34 um on the south and north edges, with
no cell in that margin. ``make views`` writes the abstract LEF, the netlists,
the SPEF and Liberty of three corners and the SDC of both modes into
``build/csd/views/``, next to the GDS.

Physical figures in these notes are those of flow run 18, the release run of
``make signoff`` from an empty build folder at commit ``d964e9e`` (RTL of
commit ``252f623``), unless a line says otherwise.

Pins
----

Every signal pin is a 0.20 um wide, 1.00 um deep shape at the outline. The
streams are on the north edge on Metal4 at a pitch of 4.32 um, and everything
else is on the west edge on Metal3 at a pitch of 2.52 um, so each pin is
reached in the layer's preferred direction. Groups are five pitches apart.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - pins
     - span (um)
     - order
   * - correlation
     - north
     - Metal4
     - 67
     - x 715.68 to 1000.80
     - ``cm_valid``, ``cm_ready``, ``cm_data[0]`` to ``[63]``, ``cm_last``
   * - matched filter
     - north
     - Metal4
     - 67
     - x 1022.40 to 1307.52
     - ``mf_valid``, ``mf_ready``, ``mf_data[0]`` to ``[63]``, ``mf_last``
   * - result
     - north
     - Metal4
     - 67
     - x 1329.12 to 1614.24
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[63]``, ``res_last``
   * - AHB-Lite
     - west
     - Metal3
     - 89
     - y 21.42 to 243.18
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata``, ``irq``
   * - main clock
     - west
     - Metal3
     - 2
     - y 255.78 to 258.30
     - ``clk``, ``rst_n``
   * - scan
     - west
     - Metal3
     - 18
     - y 270.90 to 313.74
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``

North pins run west to east and west pins south to north, each bus in
ascending bit order. The neighbours' pins should face them in the same order.
The coordinates of every pin are in the pin table (``doc/pins.rst``), which
``make pin-table`` writes from the final database. It stops with an error,
and writes nothing, if a pin has no shape or a stream pin is off the north
edge or another pin off the west edge.

The supply pins are the block's TopMetal1 straps, 2.2 um wide and running the
full height of the outline. Each rail has 31 of them at a pitch of 75.6 um
(VSS from x = 23.68 um, VDD from x = 61.48 um, so the rails alternate 37.8 um
apart). Three short straps stand in the channels between the south macros.

Power
-----

The chip joins the block's straps from TopMetal2 where its own straps cross
them. For the block's IR drop we assume TopMetal2 straps running east to
west at a pitch of 100 um for each rail, VDD at 25 um and VSS at 75 um from the
block's south edge and every 100 um above. That gives 467 feed points on each
rail (``signoff/csd_power.toml``, written by ``make power-sources`` from the
power grid). The sign-off IR check feeds each rail at these points only and
loads it with the power of the bench's workload on the final netlist, at the
typical corner.

====  ===========  ==================  ==================
rail  feed points  drop in the block   left for the chip
====  ===========  ==================  ==================
VDD   467          0.12%               2.88%
VSS   467          0.16%               2.84%
====  ===========  ==================  ==================

The drops in the block are those of the sign-off run on run 18, at worst
1.5 mV on VDD and 1.9 mV on VSS. In release 1.2 (runs 27 and 28, same databases) they were 0.11%
(1.31 mV) on VDD and 0.12% (1.49 mV) on VSS, with the block drawing 42.6 mW
at the typical corner over the traffic of the bench's workload run (45,000
to 359,000 ns), against 61.2 mW in release 1.1. The drops of the levels add, so if the chip
allows 3% per rail from its supply to any cell of the block, its own grid
must bring the supply to every feed point within the remainder. A sparser TopMetal2 grid, or straps at other offsets, moves
the feed points and raises the block's share. The feed file must then be
written again for the chip's grid (``TOPMETAL2_PITCH``) and the IR check run
on it.

Placement on the chip
---------------------

.. list-table::
   :header-rows: 1

   * - orientation
     - allowed
     - note
   * - R0
     - yes
     - as in these notes
   * - MY
     - yes
     - The feed points stay at the same heights, so the IR figures hold. The
       north pins run east to west.
   * - MX, R180
     - yes
     - The streams are on the south edge (and in R180 the west pins on the
       east edge). The feed points move, so the IR check must run again.
   * - R90, R270, MXR90, MYR90
     - no
     - The TopMetal1 straps would run beside the chip's TopMetal2 straps and
       never cross them, and every pin would face across its layer's
       preferred direction.

- The abstract obstructs Metal1 to Metal5 over the whole outline. On
  TopMetal1 it holds only the supply straps, which are pins, so the chip may
  route TopMetal1 between them. In run 18 no wire of the final DEF has a
  point in the margin east of the core (x from 2,347.20 um). Run 15 had one
  route there, 0.15 um deep, under the obstruction.
- The block needs no halo of its own, but its signal routes reach the north
  and west pins and its TopMetal1 straps reach the north and south edges. We
  ask for a placement keep-out of 10 um around the outline, as around the
  block's own macros, and for routing channels in front of the north pin
  window (x 715.68 to 1614.24 um) and the west pin window (y 21.42 to
  313.74 um).
- Two instances can stand side by side with their east edges facing, one in
  R0 and one in MY, 20 um apart. Both then keep their streams on the north
  edge and the IR figures above, with the AHB ports on the outer edges. Note
  that the MY instance has its stream groups in the order result,
  matched filter, correlation from west to east.
- The block's GDS has no shape on TopVia2 or TopMetal2, macros included, so
  the whole layer over it is the chip's. Beside the supply straps assumed
  above, the chip may route over the block on TopMetal2, without vias onto
  the block's TopMetal1 other than the supply feeds.

Clocks and resets
-----------------

========  ==========================================  ===========================================
port      function                                    requirement
========  ==========================================  ===========================================
clk       main clock, 122.88 MHz (25 MHz in shift)    in phase with the channel estimator and the joint detector, which share the three streams
hclk      AHB clock, 100 MHz (25 MHz in shift)        any phase against ``clk``
rst_n     main reset, active low                      asserted asynchronously, released at any time; the block synchronizes the release
hresetn   AHB reset, active low                       released synchronously to ``hclk``, as AHB requires, because it is used directly in the hclk domain
========  ==========================================  ===========================================

- Each reset must be held low for at least 4 cycles of ``clk`` and 4 cycles of
  ``hclk``. That is 40 ns with the functional clocks and 160 ns with both
  clocks at 25 MHz.
- If ``r`` is the first ``clk`` cycle at whose closing edge ``rst_n`` is
  sampled high, ``mf_ready`` and ``cm_ready`` are high from cycle ``r + 3``.
  STATUS.CLK_READY shows software whether the clk domain is out of reset.
- The Liberty models carry the block's clock insertion as clock tree path
  arcs. In the slow-corner model of release 1.2 (runs 27 and 28, same databases) it is 1.44 to
  2.64 ns on ``clk`` and 0.43 to 0.49 ns on ``hclk`` for the rising edge
  (run 18: 2.56 to 3.10 ns and 0.38 to 0.39 ns).

Port budgets
------------

The Liberty models and the SDC views assume these budgets, counted from the
mean clock arrival at the block's registers. Every input is driven by an
``sg13g2_buf_4`` and every output carries 10 fF. Minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``mf_valid``, ``mf_data``, ``mf_last``, ``cm_valid``, ``cm_data``,
       ``cm_last``, ``res_ready``
     - clk
     - 3.3
     -
   * - ``mf_ready``, ``cm_ready``, ``res_valid``, ``res_data``, ``res_last``
     - clk
     -
     - 3.7
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hresetn``
     - hclk
     - 5.0
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - hclk
     -
     - 5.0
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[6]``
     - clk
     - 2.03 (a quarter of the period)
     -
   * - ``scan_out[0]`` to ``[6]``
     - clk
     -
     - 2.03
   * - ``scan_in[7]``
     - hclk
     - 2.5
     -
   * - ``scan_out[7]``
     - hclk
     -
     - 2.5

- ``rst_n`` is asynchronous to ``clk``. Its paths into the reset
  synchronizers are bounded at 8.0 ns and have no hold or removal check.
- The Liberty models are of the functional mode. In the shift-mode SDC the
  tester holds ``rst_n`` and ``hresetn`` high, and every other port has
  10 ns, a quarter of the 40 ns period.

Scan and test mode
------------------

Full scan stitches eight chains by location. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and no chain inverts.

=====  =====  =============  ============
chain  clock  base revision  change order
=====  =====  =============  ============
0      clk    995            995
1      clk    996            996
2      clk    996            1,015
3      clk    996            997
4      clk    996            996
5      clk    996            996
6      clk    996            996
7      hclk   103            103
=====  =====  =============  ============

The counts are those that the scan shift check (``scripts/scan_shift.py``,
as ``make scan-shift`` and ``make eco-scan-shift`` run it) traced through the
final netlists of run 18, and every chain shifted there. The change order's
20 new flops join chains 2 and 3. A load of the longest chain takes 1,015
cycles, or 41 us at 25 MHz.

- Shift mode has ``test_mode`` and ``scan_en`` high, both clocks at 25 MHz and
  both resets high. ``scan_en`` opens every clock gate, and ``test_mode``
  bypasses the reset synchronizers, so the reset pins reach the flops
  directly.
- In functional mode ``test_mode`` and ``scan_en`` must be low.
- The RTL ties the scan outputs low, but after stitching each one is the
  output of its chain's last flop and follows that flop in functional mode.

Spare cells
-----------

The base revision carries spare cells, so that a later fix can be made by
changing metal alone. Every spare has its inputs on tie cells of its own
cluster and its output open. A spare flop has its reset held inactive, its
data input low, its clock on a leaf of the ungated tree of its domain and
its scan input in a chain of that same clock. The chain lengths above are
run 18's, before the spares. In release 1.1 (run 23) the chains held 1,013, 1,014, 1,013,
1,015, 1,036, 1,014 and 1,014 flops on ``clk`` and 113 on ``hclk``, 7,232 in
all with 158 spare flops, and every chain shifted in both revisions. In
release 1.2 (runs 27 and 28, same databases) they hold 1,014, 1,014, 1,014, 1,031, 1,022, 1,014 and
1,015 flops on ``clk`` and 113 on ``hclk``, 7,237 in all with the same 158
spare flops.

- General clusters: 66 of one mix (two scan flops, two NAND2, two NOR2, two
  inverters, one MUX2, one XOR2, one AOI21, one OAI21, one ``buf_4`` and one
  antenna diode), spread so that every standard cell lies within about
  150 um of one. Each is named after the unit around it, with ``spare_`` in
  the name (for example ``u_corr.spare_12_nand2_1_0``). The flops of the
  clusters in the register unit are on ``hclk``, all others on ``clk``.
- The change order's set, under ``u_select/spare_``: a tap buffer on each
  of the statistic unit's write nets that the change order reads, the copy's
  cells beside them and the compare's cells in the ``u_select`` region. The
  change order uses most of it, and what it leaves is listed in its run
  record (``runs/eco_metal.rst``).

A later fix takes the spares of the functions it needs nearest the logic
that it changes, connects their inputs and outputs by metal, and leaves
every cell in place. A flop used this way is already clocked and in its
chain. The diodes serve antenna repair of the new wires, and the buffers
serve fanout. ``runs/spares.rst`` gives the mixes and where the sets stand.

Software
--------

- The threshold table holds unknown values after power-up. Software must write
  all 512 words before the first burst. The table survives both resets, so it
  is not reloaded after a reset.
- CFG takes effect from the next burst. CTRL only enables the interrupt.
- STATUS collects the done and framing events of both streams. PAIR_ERR after a
  reset of the senders shows that the block dropped an older frame to pair the
  streams again.

Streams
-------

- Both input senders must number bursts with one count (modulo 256). The block
  pairs frames by that number and drops the older one on a mismatch.
- The sector index travels in the mf header, so a burst can never be judged by
  another sector's thresholds.
- A record cut by ``rst_n`` has no ``res_last``, so the result receiver must
  drop a partial record when ``rst_n`` asserts.

Revisions
---------

Two revisions of the block are delivered. The base revision, which these notes
describe, has no dominance rule. The change-order revision adds the rule to
the accept decision of ``u_select``, so that a candidate is rejected when its
statistic falls below 1/256 of the statistic of the burst's first accepted
code. Its ports, registers, number formats and cycle schedule are those of the
base revision, and a burst is never longer than in the base revision. The
specification gives the rule as built in its section on the change-order
revision.

The change order is made on the base revision's routed database. In
release 1.0 it added 140 cells to ``u_select`` and left the clock tree, the
macros and every other cell in place, and its new flops joined existing
clock leaves and scan chains. On main it uses the base's spare cells instead
and changes only wires and vias on Metal1 to Metal5, so the two revisions
share every base layer, their chains are the same, and the outline, the pins
and the supply straps of these notes hold for both. ``make eco-views`` writes its views into
``build/csd_eco/views/``. In run 18 its Liberty models had the same arcs as
the base revision's and lay within 0.47 ps of the block's own timing at each
corner, its worst setup and hold were those of the base revision (+0.022 ns
at slow, +0.039 ns at fast), and its IR drop was 0.13% on VDD and 0.16% on
VSS.
