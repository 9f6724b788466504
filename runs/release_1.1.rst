Run 23: release 1.1
===================

Run 23 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``4676fb8`` with an empty build folder, run once from start to end without a
stop or a change. It built both revisions to GDS, the change order as a
metal-only revision on the base's spare cells, ran the sign-off command on
``signoff/csd.toml`` and ``signoff/csd_eco.toml``, our own checks, the
hand-off views of both and the comparison of each SPEF view with sign-off's
parasitics. It took 4 hours 24 minutes: the base flow to GDS 1 hour 15 minutes
on 8 threads, the change order 43 minutes on 4, the base revision's sign-off
and own checks 2 hours 4 minutes and the change order's 2 hours 27 minutes
with its views, the two side by side. ``make`` ended without an error. The
tables of this record were printed by ``scripts/release_table.py`` from the
two ``report.json`` files of the run; the rest is quoted from the run's log.

Every stage of both revisions gave the same figures as runs 21 and 22, and
the placed DEF, the final DEF and the final netlist of each revision are
byte for byte run 22's.

Verdicts
--------

=======  =======  =============
level    verdict  failed checks
=======  =======  =============
csd      PASS     none
csd_eco  PASS     none
=======  =======  =============

Neither configuration was run with ``--release``, because the pending row
``dominance_range`` stays open (below). The lock check reads the locked
limits outside the repository, which the clone has not, so it is N/A in the
clone. It was run on its own in the working repository at the same commit
(``--only lock`` on both configurations), and passed.

Timing by mode and corner
-------------------------

Worst slack of each mode and corner, in ns, at maximum RC for setup and at
each corner's RC for hold:

=====  ===============  ==============  ==================  =============  =================
mode   corner           csd setup (ns)  csd_eco setup (ns)  csd hold (ns)  csd_eco hold (ns)
=====  ===============  ==============  ==================  =============  =================
func   slow_1p08V_125C  +0.091          +0.090              +0.155         +0.160
func   typ_1p20V_25C    +2.065          +2.065              +0.109         +0.105
func   fast_1p32V_m40C  +2.393          +2.393              +0.049         +0.049
shift  slow_1p08V_125C  +3.854          +3.854              +0.155         +0.160
shift  typ_1p20V_25C    +5.436          +5.436              +0.109         +0.105
shift  fast_1p32V_m40C  +6.349          +6.349              +0.049         +0.049
=====  ===============  ==============  ==================  =============  =================

The worst paths of the base revision::

    setup/func/slow_1p08V_125C 0.091404 ns, u_corr.update_column[1]$_DFF_P_/Q to u_corr.g_schur[6].term_word[3]$_DFF_P_/D
    hold/func/fast_1p32V_m40C  0.049364 ns, u_lane0.g_pivot_field[0].g_pivot_word[17].word[6]$_DFF_P_/Q to u_lane0.g_pivot_field[1].g_pivot_word[11].word[4]$_DFF_P_/SCD
    hold/func/typ_1p20V_25C    0.10905 ns, u_lane0.g_pivot_field[0].g_pivot_word[8].word[27]$_DFF_P_/Q to u_lane0.prod_ii[27]$_DFF_P_/SCD
    hold/func/slow_1p08V_125C  0.15515 ns, u_loader.sh_cm_wdata_a[22]$_DFF_P_/Q to u_corr_a.u_macro/A_DIN[22]

The change order's worst setup path is the same base path, and its worst
hold paths are the base revision's. Its own paths keep more: in the change
order's final stage the registers of ``u_select`` have +0.273 ns of setup
(the compare into ``floor_pick``), and the copy from the statistic unit has
+0.525 ns (``eco_metal.rst``, run 21, which this run repeated).

Layout checks and the change order's budget
-------------------------------------------

=============  ============================================================================  =============================================================================
check          csd                                                                           csd_eco
=============  ============================================================================  =============================================================================
drc            pass, 0 markers                                                               pass, 0 markers
lvs            pass, compared 450697 instances, 78836 nets and 312 ports                     pass, compared 450697 instances, 78828 nets and 312 ports
IR drop VDD    0.159 % (at most 3), 1.91 mV at clkbuf_leaf_127_clk_regs (1210.04, 854.732)   0.15917 % (at most 3), 1.91 mV at clkbuf_leaf_127_clk_regs (1210.04, 854.732)
IR drop VSS    0.19283 % (at most 3), 2.31 mV at clkbuf_leaf_124_clk_regs (1141.4, 850.197)  0.19317 % (at most 3), 2.32 mV at clkbuf_leaf_124_clk_regs (1141.4, 850.197)
cells_added    n/a                                                                           0
cells_removed  n/a                                                                           0
cells_resized  n/a                                                                           0
cells_moved    n/a                                                                           0
=============  ============================================================================  =============================================================================

DRC ran every deck of the kit and took 7,162 s on the base revision and
8,176 s on the change order, most of it in the latch-up deck, with the two
side by side. The change order's ``frozen`` check passed every item (ports,
clock tree, placement, base layers, pins, pin order, outline), with its
``layers`` naming TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers
above Metal5 that the change may not touch, and the goals' figures were::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=386

So the change order added, removed, resized and moved no cell, against
goals of 0, and the two revisions share every base layer.

Spares used and left
--------------------

The patch took 120 spares, reconnected 16 registers and moved 3 base loads
behind spare buffers, and antenna repair took 8 of the set's 29 diodes. The
change order's own check lists the cells of its set that the change used and
those left::

    frozen: copy set used 72 (1 a21o_1, 1 a21oi_1, 2 antennanp, 5 buf_4, 2 inv_1, 16 mux2_2, 5 mux4_1, 1 nand2_1, 16 nand2b_2, 1 nand3_1, 2 nor4_2, 1 or4_1, 19 sdfrbpq_1), left 33 (1 a21o_1, 1 a21oi_1, 10 antennanp, 1 buf_4, 1 inv_1, 4 mux2_2, 2 mux4_1, 1 nand2_1, 4 nand2b_2, 1 nand3_1, 1 nor4_2, 1 or4_1, 5 sdfrbpq_1)
    frozen: select set used 66 (1 and2_1, 6 antennanp, 5 buf_4, 31 mux2_1, 3 nand4_1, 4 nor2b_1, 1 sdfrbpq_1, 15 xnor2_1), left 28 (1 and2_1, 11 antennanp, 1 buf_4, 8 mux2_1, 1 nand4_1, 1 nor2b_1, 1 sdfrbpq_1, 4 xnor2_1)
    frozen: tap set used 40 (40 buf_8), left none
    frozen: general spare clusters untouched                     PASS (1188 cells and ties, 0 touched)

Left for later fixes in the set: 6 flops, 4 ``mux2_2``, 8 ``mux2_1``, 4
``nand2b_2``, 4 ``xnor2_1``, 2 ``mux4_1``, 2 ``buf_4``, one of each other
function and 21 diodes, besides the 66 general clusters (1,188 cells and
ties), which the change did not touch.

Flow and own checks
-------------------

The base flow's stages:

===============================  =========  ==========  ============
base stage                       setup WNS  TNS         hold WNS
===============================  =========  ==========  ============
placement                        -0.046     -0.095      -0.226
clock tree                       +0.061     0           +0.075
global route                     -0.056     -0.555      +0.043
detailed route, extracted        +0.094     0           -0.082
ECO round 1, extracted           +0.091     0           -0.072
ECO round 2, extracted           +0.093     0           +0.042
ECO round 3, nothing to repair   +0.093     0           +0.042
final, sign-off's RC corners     +0.091     0           +0.042
sign-off, slow and fast          +0.091     0           +0.049
===============================  =========  ==========  ============

Detailed routing started with setup met on the calibrated estimate
(+0.094 ns extracted, against run 18's -0.308 ns), and no post-route round
had setup to repair. The change order's final stage read +0.090 ns setup and
+0.044 ns hold at sign-off's RC corners, and 0.273 ns of setup on the
registers of ``u_select``.

Our own checks of the base revision passed: the X-check (``XCHECK PASS``), 54
of 54 floorplan checks, the clock tree check (every SRAM clock pin ahead of its
capture registers, clock nets of at most 8 sinks, ``u_select`` leaves of at
most 6 sinks and 1.863 ns of setup on its registers), the scan shift through
8 chains of 7,232 flops (1,013, 1,014, 1,013, 1,015, 1,036, 1,014 and 1,014
on ``clk``, 113 on ``hclk``, 158 of them spare flops), and the spare check,
whose summary lines were::

    spares: spare flops in scan chains of their own clock        PASS (7232 flops in 8 chains, 0 spares misplaced)
    spares: u_select spare flop leaves at most 8 sinks           PASS (19 leaves, largest 6, clknet_leaf_289_clk_regs)
    spares: taps within 20 um of their drivers                   PASS (farthest 12.4 um, u_select/spare_tap_1 from _175081_)
    spares: cells within 160 um of a general cluster             PASS (76961 cells, 0 beyond, farthest 151.9 um, u_res_f1_a.a_rdata\[2\]$_DFFE_PP_ at (2092.1, 1011.1), nearest u_stat.spare_41)
    spares: PASS

Its self-test failed on a spare flop planted in the ``hclk`` chain, as it
must::

    spares: chain of u_corr.spare_02_sdfrbpq_1_0                 FAIL u_corr.spare_02_sdfrbpq_1_0 on clk, in chain 7 (scan_in[7]) of hclk (113 of 114 flops on hclk)

The change order's own checks passed too::

    frozen: connections outside u_select and the spares          PASS (237371 pins held, 0 changed)
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_2_3_0_hclk)

and its self-test failed on a moved ``u_stat`` register input, as it must.
Its scan shift passed through the same 8 chains and 7,232 flops, since the
used spare flops were already in them.

Each revision's views were read back and compared with its own timing: 136
figures a corner, at most 0.52 ps apart (slow), 0.44 ps (typical) and 0.37 ps
(fast), in both revisions. ``make views-spef`` and ``make eco-views-spef``
compared each SPEF view with sign-off's file of its corner:

========  =======================  ===============  ===============  ======
revision  view                     capacitances     worst net total  result
========  =======================  ===============  ===============  ======
csd       ``csd_slow.spef``        1,693,891        0.0010 fF        pass
csd       ``csd_fast.spef``        1,693,891        0.0009 fF        pass
csd       ``csd_typ.spef``         1,693,891        0                pass
csd_eco   ``csd_slow.spef``        1,697,777        0.0010 fF        pass
csd_eco   ``csd_fast.spef``        1,697,777        0.0009 fF        pass
csd_eco   ``csd_typ.spef``         1,697,777        0                pass
========  =======================  ===============  ===============  ======

Names, ports, connections, nodes and resistors were equal in each pair, and
every capacitance within 9e-6 of its value.

Other figures of the base revision: 120,126 synthesized cells (59,570 without
buffers and ties), 7,074 registers before the spares, cell area 1,184,736 um2
(59.4% of the core with the macros), 52.3 mW (the change order 52.6 mW) on the
bench's workload, mutants 90% and 95% (control), coverage 99.5% of lines and
99.1% of branches, burst 6,344 cycles and turnaround 3 in both revisions. The
surviving mutants are those of release 1.0 (``04_latency_mutants.rst``): each
keeps every port equal to the unchanged RTL's in every run, so no test can
tell them apart.

The run wrote ``runs/signoff.csv`` in the clone, and it was copied into the
repository with this record.

Release 1.0 still builds
------------------------

Release 1.0 is commit ``d964e9e``. On the same day its ``.ci/run`` passed on
a clean clone of that commit with an empty ``HOME`` (10 min 10 s): the model
tests, the saturation proof, the X-check, the bench, coverage and mutants,
the flow through global placement with the floorplan and scan checks, and
the early sign-off. Its full ``make signoff`` was not repeated; run 18
(``release_1.0.rst``) is its record.

What stays open
---------------

- ``dominance_range`` in ``signoff/pending``, as in release 1.0: the change
  order's 16-bit copy of the first statistic saturates at 255.996 once the
  statistic reaches 65,536, so above that the floor is weaker than the rule.
  The bench tests the statistic just below and above 65,536 and at 2^20.
- Because that row is open, ``signoff run --release`` was not run on either
  configuration.
- The lock check ran apart from the clone, as above.
- The coupling of a later change's wires onto base paths (``eco_metal.rst``):
  run 20's change order lost 0.080 ns on one base path, run 21's nothing that
  mattered. A later change whose wires pass a path with under 0.1 ns of
  margin may need the double spacing trial in the stage.
- The metal-only stage rewires about 140 nets that the change does not
  touch, clock nets among them, because the incremental detailed route rips
  up neighbours. The sign-off ``frozen`` check accepts this, since only
  wires change. The change order's worst path, a base path, is 1.7 ps worse
  than in the base revision.
- ``flow/drc_fix.tcl`` lists one net of an older netlist (``_071369_``),
  which it reports as absent and leaves out; the sign-off DRC found no
  marker. (After this release the stage was dropped, because its list named
  no net of any later netlist.)
