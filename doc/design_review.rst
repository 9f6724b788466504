Olivine-CSD design review
=========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added S1 to S3. Each row gives the failing case, its severity, the fix
that is now in the specification, and the test or run that covers it. The
bench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The pivot fetch held both ports of the active residual macro for 11
       cycles after the accept, so the first candidate read of the next pass
       came 18 cycles after the last write.
     - high
     - A write queue keeps port B free, the decision chain runs while the last
       writes drain, and the pivot streams beside the first candidate. The
       turnaround is 3 cycles.
     - ``+test=worst`` (bursts one pass apart, FIGURE turnaround_cycles); all
       runs compare the ports cycle for cycle with the model.
   * - R2
     - With one lane, lane-owned symbol ranges left field 2 without a macro,
       and a 44-word pivot from one macro cost 22 cycles a pass.
     - high
     - Residual pairs belong to data fields. One lane reads both pairs and
       fetches its pivot on four ports.
     - Model tests of both lane counts; trial synthesis of both counts
       (runs record).
   * - R3
     - An hclk-only reset during a threshold write cleared the held address and
       data, and the clk side wrote zero to thr[0][0].
     - high
     - Four-phase handshakes, with resets only on request and acknowledge.
     - ``+test=ahb``: each reset alone in each cycle of a THR write and read,
       then a read-back of the whole table, which ``reset_clk`` and
       ``reset_ahb`` repeat after their pulses.
   * - R4
     - A reset synchronizer in the hclk domain lost the first AHB access after
       hresetn.
     - high
     - hresetn is used directly in the hclk domain and timed as an input.
     - ``+test=reset_ahb``: an access in the first cycle after release.
   * - R5
     - Toggle synchronizers reported a false event after a one-domain reset
       that followed an odd number of events.
     - high
     - Events cross on four-phase handshakes whose reset state is idle.
     - ``+test=ahb``: resets after odd and even event counts, checking irq
       and STATUS; ``reset_clk`` and ``reset_ahb`` poll them too.
   * - R6
     - After a clk-only reset the engine ran on reset configuration while the
       registers read back the programmed values.
     - medium
     - A continuous configuration mirror and a snapshot at every burst start.
     - ``+test=reset_clk`` with a programmed MAX_CODES.
   * - R7
     - The SRAM read budget left out the capture flop's setup, so only 0.65 ns
       remains for wire and skew.
     - medium
     - Capture registers at the pins, and each macro clock pin as a skew
       target of the clock tree.
     - ``make check-clocks`` on the final database (every SRAM port clocked
       ahead of its capture registers), and the DOUT paths in the sign-off
       timing; ``runs/clock_tree.rst``.
   * - R8
     - The slack reserve for the planned dominance rule was smaller than its
       compare.
     - medium
     - Both outcomes of the dominance test are formed ahead, so the accept
       cycle gains one gate. The accept path keeps 0.5 ns and the u_select
       leaves carry at most 6 sinks.
     - ``make check-clocks``: u_select leaves of at most 6 sinks and 0.5 ns of
       setup slack into u_select; ``runs/clock_tree.rst``.
   * - R9
     - Both samples of a beat went through one shadow port, so loading took 704
       cycles and a short burst waited on it.
     - low
     - Each beat writes one sample into each pair's shadow macro.
     - ``+test=short_burst`` and ``+test=workload`` compared with the model.
   * - R10
     - A threshold write during a burst of that sector applied from some later
       pass.
     - low
     - The burst copies thr[s][0..15] at its start.
     - ``+test=thr_cfg``: the active sector's thresholds are rewritten during
       its burst.
   * - S1
     - No port carried the carrier-sector index. Taken from a register, a
       sector written after a short burst ended judged the next burst by the
       wrong thresholds without an error.
     - high
     - The sector is in the mf header, stored with the shadow buffer and
       swapped with it.
     - ``+test=workload`` and ``+test=random``: consecutive bursts of
       different sectors with different thresholds.
   * - S2
     - After a framing error or a mid-frame reset the two streams could stay
       mispaired, and neither a one-frame nor a two-frame drop rule is safe.
     - high
     - Both headers carry a burst number. A burst starts only when the numbers
       match, and the older frame is dropped.
     - ``+test=framing`` (short and long frames on each stream, mismatches in
       both directions) and ``+test=reset_clk`` (mid-frame resets).
   * - S3
     - An asynchronous reset edge inside the threshold macro's setup window
       could write a wrong word, and nothing reloads the table.
     - medium
     - The threshold port takes a reset synchronized in assertion and applied
       as a synchronous clear, for either reset, and writes only from stable
       held registers. The table survives both resets.
     - ``+test=reset_clk`` and ``+test=reset_ahb`` check the table after
       resets in each cycle of a transfer. An RTL simulation cannot show a
       setup-window upset, so the structure (no asynchronous clear on the
       macro's driving flops) is the real cover.

Change-order review
-------------------

The change-order plan was reviewed after the first full pass in the same way,
by working the dominance rule's cases through it, and the plan was then fixed.
The rule as built is stated in the specification's change-order section. The
bench runs below are those of the change-order testbench, whose
``eco_*`` cases run in the one run
``+test=short_burst,eco_strong,eco_boundary,eco_saturation,eco_bursts``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The threshold path of the frozen base is 16 bits in Q8.8, so the copy
       ``d = min(t1 >> 8, 0xFFFF)`` stops at 255.996. With ``t1`` = 2^20
       (raw 2^28) the rule rejects below 4,096, but a pass-1 candidate at
       1,000 (30 dB below ``t1``) is accepted. Every ``t1`` from 65,536 up is
       affected.
     - high
     - The specification states the range. Below ``t1`` = 65,536 the rule
       holds to within one step of the copy, and from there up the floor
       stays at 255.996. The change-order RTL saturates the copy as stated,
       so the range limit is an open item of the change-order revision, with
       the base's 16-bit threshold path as its cause.
     - ``eco_saturation``: ``t1`` of 2^24 - 1, 2^24 and 2^28 against
       candidates at exactly 255.996, one unit of ``e`` either side of it, at
       1,000 and at 200; model test ``test_copy_truncated_and_saturated``.
   * - C2
     - Code 5 accepted in pass 0 with ``t1`` = 20,000 (d = 78.125) and code 9
       carrying its leakage at 40 in pass 1, with ``thr[s][1]`` = 12. A rule
       that started only in pass 2 would accept code 9, and the mask would
       hold two codes.
     - high
     - The rule applies from pass 1. The statistic of pass 0's accepted code
       ``k`` is written at ``R0 + 26 + k`` (by ``R0 + 41``), and pass 1 first
       uses its threshold at ``R0 + 32 + Ls`` (``R0 + 76`` with one lane), as
       read from the statistic unit and seen in a simulation of the base
       RTL. That leaves 35 cycles for the copy and the threshold multiplexer.
     - ``eco_strong``: the base revision accepts codes 5 and 9 (9 at 38.5),
       the change-order revision code 5 alone. The same case has the leakage
       in pass 2 and a second user 23 dB below ``t1`` that is kept. On the
       ECO netlist the same run is part of the gatesim check of the change
       order's sign-off.
   * - C3
     - Seventeen flops each need a hold multiplexer (no enable flop, and no
       new clock gate in a frozen tree), with the saturation, a 16-bit
       comparator, the threshold multiplexer, control and buffers: about 125
       to 140 cells against 150, before any hold buffer. The capture point of
       the copy was not fixed.
     - medium
     - The copy is captured in the cycle in which the statistic unit writes
       the first accepted code's statistic, from that write brought out of
       ``csd_stat`` as a port without logic. The patch is counted after its
       synthesis and before placement.
     - The synthesis count of the physical ECO and the ``cells_added`` and
       ``cells_moved`` goals of the change order's sign-off configuration. No
       bench run.
   * - C4
     - Proving the ECO netlist only against a resynthesis of the patched RTL
       cannot catch an error that the resynthesis makes, because it sits in
       both netlists.
     - medium
     - The change order's configuration names the patched RTL as its design,
       so ``rtl`` proves the ECO netlist against the patched RTL and
       ``equiv`` against the resynthesis.
     - ``rtl`` and ``equiv`` in the change order's sign-off. No bench run.
   * - C5
     - A strict compare with a truncated copy differs from "not below" at the
       boundary. ``t1`` = 256.996 (raw 65,791) gives d = 1.0 while
       ``t1 / 256`` is 1.0039, so a candidate at 1.002 is accepted though
       below the floor. With ``t1`` = 256.0 a candidate at exactly 1.0 is
       rejected though not below it.
     - low
     - The specification states the rule as built: accept only when
       ``256 q e_w > max(thr, d) D``, with the truncated and saturated copy,
       from pass 1, and with the copy cleared at each burst.
     - ``eco_boundary``: a candidate at exactly 16.0 against copies of
       0x0FFF, 0x1000 and 0x1001, and candidates one unit of ``e`` either
       side of the floor; ``eco_bursts`` for the clearing at each burst and
       MAX_CODES 0 to 2; model test ``test_strict_compare_at_the_floor``.

Spare-cell review
-----------------

The plan for release 1.1 puts spare cells into the base revision and builds
the change order as a metal-only revision on them. It was reviewed against
the requirements and the records of the 1.0 change order, by working the
metal-only change through it, and the plan was then fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Spares fixed before global placement cannot stand beside the
       statistic unit's final drivers of ``entry_value`` and
       ``entry_write``, which placement repair creates. An untapped net then
       carries the long wire to ``u_select``, as in run 15 (setup -0.289 ns,
       2.749 ns of slew at a clock-gate pin), and a metal-only change can
       neither add nor move a tap.
     - high
     - The copy's spares and a tap buffer on each tapped net are placed after
       placement repair, the taps beside the final drivers with their inputs
       already on the nets, so the base closes with that load
       (``flow/place.tcl``).
     - The spare check reports each tap's distance to its driver; the change
       order's slack on the tapped paths in its run record.
   * - M2
     - ``u_stat.round3`` through ``post_value`` into ``floor_value`` met
       setup in run 18 (+0.022 ns) only after three cells were sized up, and
       in run 16 only after taps were moved. Neither is allowed in a
       metal-only change, and the 0.5 ns reserve of ``u_select`` does not
       cover paths that start in the statistic unit.
     - high
     - The copy's registers and multiplexers are spares beside the statistic
       unit, so only register outputs cross to the region, and the set holds
       the drives that 1.0 needed (``sg13g2_buf_8`` taps, ``mux2_2``,
       ``nand2b_2``). The base is accepted only after a trial of the
       metal-only stage on it meets setup with a stated margin.
     - The trial's slack in the base's run record; the change order's
       sign-off slack.
   * - M3
     - One ``except`` list serves every item of the ``[frozen]`` table, so
       ``u_select/*`` there would also free ``u_select``'s cells from
       ``base_layers``, and a repair that resized or added a cell would pass
       although the revision would need new base masks. The goals of 150
       and 200 would not catch it.
     - high
     - The table keeps ``base_layers`` with no ``except`` list, and goals of
       0 on ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved``. That no connection outside ``u_select`` and its
       spares changes is our own check (``make eco-frozen``).
     - The change order's sign-off figures, and the own check seen to fail
       on a planted connection change. The ``layers`` key names the layers
       that the command holds unchanged, so it lists TopVia1 to TopMetal2;
       with Metal1 to Metal5 listed, ``frozen`` failed on every layer.
   * - M4
     - A synthesis of the whole patched ``u_select`` differs from the base by
       over a thousand gates with no change of function (1,115 added, 828
       removed in the 1.0 record), far more than the set. Synthesis maps no
       diodes, though 1.0 needed 11 to 23.
     - medium
     - The set is sized from the patch's own cones, cut at the base's nets
       as the 1.0 change order cuts them, 100 gates and 20 flops, with a
       quarter more of each master. Diodes are sized from 1.0's antenna
       repair with the same margin.
     - The cones' count by master against the set, in the spare record.
   * - M5
     - A spare flop near the register unit on ``hclk`` could be stitched into
       a chain of ``clk``, which would then cross clocks in shift mode across
       two trees never balanced to each other. The crossings check does not
       judge scan paths.
     - medium
     - Each spare flop takes the clock of the unit around it and joins the
       nearest chain of that clock. The spare check compares each flop's
       clock with its chain's.
     - The spare check, seen to fail on a flop planted in the other clock's
       chain, and the scan shift through every chain of both revisions.

Power-recovery review
---------------------

The plan for release 1.2 cuts the power under traffic by 15% with every
other target of release 1.1 held. It was reviewed against the requirements,
the records of release 1.1 and the RTL of the statistic unit, by working the
power changes through the change order, the clock tree and the measurement,
and the plan was then fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``entry_value`` comes from ``product`` and ``round3``, ``entry_write``
       from ``op3``, ``tag3`` and ``stat_mask``. Gated, they would launch up
       to 0.3 ns late (gated branches landed 0.147 ns late in run 15) on the
       copy path, which met by +0.035 ns on run 20 and which the base never
       times, because the taps' outputs are open. The miss would first show
       in the metal-only stage, where nothing can be sized. ``eco/rtl.patch``
       also edits ``csd_stat.sv``.
     - high
     - The launching registers of the tapped nets stay on free leaves, and
       the part of ``csd_stat`` that the patch edits keeps its RTL. The
       metal-only trials run on the final base before it is accepted.
     - The change order's slack on the copy path in its trial and sign-off;
       the clock check listing the launch registers' leaves.
   * - P2
     - In run 20 the change's rerouted wires added 0.095 ns to the untouched
       path ``u_stat.d_last[29]`` to ``u_stat.divisor[12]``. A path sized
       down to the repair margin of 0.05 ns would end near -0.03 ns in the
       change order, and a metal-only revision cannot size it back.
     - high
     - No down-sizing in the statistic unit, the ``u_select`` region or on
       paths that the change's rerouted nets pass, which keep at least
       0.15 ns. The routed metal-only trial is repeated after the last
       sizing round.
     - The change order's setup at sign-off and the routed trial in the
       base's run record.
   * - P3
     - With no window, ``power_mw`` is the energy of the whole workload run
       over its length, a quarter of which is AHB table traffic with the
       engine idle. A saving that applies only while idle would count a
       third as much as one under traffic, and the ranking of groups by
       load rate would be skewed the same way.
     - medium
     - The locked limits set the power window from 45,000 to 359,000 ns
       (first input beat at 44,877 ns, last result beat at 359,451 ns) and
       the goal applies to it.
     - ``workload_ns`` of 314,000 in each sign-off, and release 1.1 measured
       on the same window in ``runs/power_account.rst``.
   * - P4
     - Every SRAM enable already fires only on a used access, and the lanes
       already hold their operands outside sweeps. The statistic unit's
       multiplier loads ``energy0 + energy1`` into its operand in every
       cycle without an operation, so its product and pipeline switch for
       nothing in most sweep cycles.
     - medium
     - The SRAM and lane-operand levers are dropped. The statistic unit's
       operand registers load only with an operation, without gating the
       launch registers of P1, and the account shows the chosen levers
       reaching the cut before the RTL changes.
     - The account's tables by unit and class before and after, each with
       the run that gave it.
