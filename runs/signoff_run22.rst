Run 22: full sign-off of the spare-cell base and the metal-only change order
============================================================================

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``d0c7f04`` with an empty build folder, run once from start to end without a
stop or a change. It built both revisions to GDS, ran the sign-off command on
``signoff/csd.toml`` and ``signoff/csd_eco.toml``, our own checks and the
hand-off views of both. It took 4 hours 36 minutes: the base flow to GDS 1
hour 43 minutes on 8 threads, the change order 44 minutes on 4, the base
revision's sign-off 2 hours 18 minutes and the change order's 2 hours, the
two side by side. ``make`` ended with an error, from the change order's
verdict below. The tables of this record were printed by
``scripts/release_table.py`` from the two ``report.json`` files of the run;
the rest is quoted from the run's log.

Every stage of the base flow gave the same figures as run 21, and the final
DEF is byte for byte run 21's. The change order repeated run 21's line for
line.

It is not release 1.1. The change order's ``slack`` check failed on one item
only, the pending row ``csd_eco:slack``, which carried run 20's miss of
-0.009 ns::

    FAIL  slack        36 of 37 items passed, 247 s
            fail pending/*: nothing fails under the pending row csd_eco:slack: remove the row

Nothing failed under it: the change order met setup by +0.090 ns. The row was
removed after the run (commit ``17812ab``), so release 1.1 is one more
``make signoff`` from a commit with that file. The row was stale because
run 21's base gave the change order +0.090 ns where run 20's gave -0.009 ns,
and it was not checked against run 21's change order before the run.

Verdicts
--------

=======  =======  =============
level    verdict  failed checks
=======  =======  =============
csd      PASS     none
csd_eco  FAIL     slack
=======  =======  =============

The lock check reads the locked limits outside the repository, which the
clone has not, so it is N/A in the clone. It passed on its own in the working
repository (``--only lock`` on both configurations, at commit ``17812ab``,
whose limits are those of ``d0c7f04``).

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
    hold/func/slow_1p08V_125C  0.155148 ns, u_loader.sh_cm_wdata_a[22]$_DFF_P_/Q to u_corr_a.u_macro/A_DIN[22]

The change order's worst setup path is the same base path (+0.089735 ns,
1.7 ps worse than in the base revision), and its worst hold paths are the
base revision's, +0.049 ns at fast and +0.160 ns at slow. Its own paths kept
more: +0.273 ns on the compare into ``floor_pick`` and +0.525 ns on the copy
from the statistic unit (``eco_metal.rst``).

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

DRC ran every deck of the kit and took 8,266 s on the base revision and
7,200 s on the change order, most of it in the latch-up deck, with the two
side by side. The change order's ``frozen`` check passed every item (ports,
clock tree, placement, base layers, pins, pin order, outline, and TopVia1 to
TopMetal2 unchanged), and the goals' figures were::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=386

Flow and own checks
-------------------

The base flow's stages, as run 21's (``closure_run20.rst``):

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
===============================  =========  ==========  ============

The change order's stage is described with run 21 in ``eco_metal.rst``. The
patch took 120 spares, reconnected 16 registers and moved 3 base loads
behind spare buffers, and antenna repair took 8 of the 29 diodes. In all the
change used these cells of its set, as the frozen check lists them::

    frozen: copy set used 72 (1 a21o_1, 1 a21oi_1, 2 antennanp, 5 buf_4, 2 inv_1, 16 mux2_2, 5 mux4_1, 1 nand2_1, 16 nand2b_2, 1 nand3_1, 2 nor4_2, 1 or4_1, 19 sdfrbpq_1), left 33
    frozen: select set used 66 (1 and2_1, 6 antennanp, 5 buf_4, 31 mux2_1, 3 nand4_1, 4 nor2b_1, 1 sdfrbpq_1, 15 xnor2_1), left 28
    frozen: tap set used 40 (40 buf_8), left none
    frozen: general spare clusters untouched                     PASS (1188 cells and ties, 0 touched)

Left for later fixes in the set: 6 flops, 4 ``mux2_2``, 8 ``mux2_1``, 4
``nand2b_2``, 4 ``xnor2_1``, 2 ``mux4_1``, 2 ``buf_4``, one of each other
function and 21 diodes, besides the 66 general clusters.

Our own checks of the base revision passed: the X-check (``XCHECK PASS``), 54
of 54 floorplan checks, the clock tree check (every SRAM clock pin ahead of its
capture registers, ``u_select`` leaves of at most 6 sinks and 1.863 ns of
setup on its registers, 1.695 ns in the final stage's report at sign-off's
RC corners), the spare check (every cell within 151.9 um of a general
cluster, taps at most 12.4 um from their drivers, 158 spare flops in chains
of their own clock) with its self-test failing as it must, and the scan shift
through 8 chains of 7,232 flops (1,013, 1,014, 1,013, 1,015, 1,036, 1,014 and
1,014 on ``clk``, 113 on ``hclk``). The change order's own checks passed too::

    frozen: connections outside u_select and the spares          PASS (237371 pins held, 0 changed)
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_2_3_0_hclk)

and its self-test failed on a moved ``u_stat`` register input, as it must. Its
scan shift passed through the same 8 chains and 7,232 flops, since the used
spare flops were already in them.

Each revision's views were read back and compared with its own timing: 136
figures a corner, at most 0.52 ps apart (slow), 0.44 ps (typical) and 0.37
ps (fast), and the written constraints gave sign-off's slacks. We compared
each SPEF view with sign-off's file of its corner with ``make views-spef``
and ``make eco-views-spef`` (from commit ``096fa35``, run on this run's
folders after it ended). Names, ports, connections, nodes and resistors
were equal, and the capacitances within 9e-6 of their value:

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

Other figures of the base revision: 120,126 synthesized cells (59,570
without buffers and ties), 7,074 registers before the spares, cell area
1,184,736 um2 (59.4% of the core with the macros), 52.3 mW on the bench's
workload (52.6 mW with the rule), mutants 90% and 95% (control), coverage
99.5% of lines and 99.1% of branches, burst 6,344 cycles and turnaround 3 in
both revisions. The surviving mutants are those of release 1.0
(``04_latency_mutants.rst``).

The pictures ``csd_place.png`` and ``csd_route.png`` were drawn from this
run's ``5_place.def`` and ``9_final.gds`` by the scripts of ``make
place-image`` and ``make route-image``, run directly on its folder.

What stays open
---------------

- Release 1.1 itself: one ``make signoff`` from a commit without the
  ``csd_eco:slack`` row, recorded as ``release_1.1.rst``.
- ``dominance_range`` in ``signoff/pending``, as in release 1.0.
- The coupling of the change's wires onto base paths (``eco_metal.rst``):
  run 20 lost 0.080 ns on one path, run 21 nothing that mattered. A later
  change whose wires pass a path with under 0.1 ns of margin may need the
  double spacing trial in the stage.
- ``runs/signoff.csv`` keeps release 1.0's figures. This run wrote its own
  into the clone only, since it is not a release.
