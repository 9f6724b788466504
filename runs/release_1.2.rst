Run 28: release 1.2
===================

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``69297df`` with an empty build folder, run once from start to end without a
stop or a change, and it ended with exit status 0. It built both revisions to
GDS, the change order as a metal-only revision on the base's spare cells, ran
the sign-off command on ``signoff/csd.toml`` and ``signoff/csd_eco.toml``,
our own checks, the hand-off views of both and the comparison of each SPEF
view with sign-off's parasitics. It took 4 hours 8 minutes (4:07:40, at most
9.1 GB resident in one process), with the base flow to GDS taking 1 hour
21 minutes on 8 threads, the change order 38 minutes on 4, and the two
sign-offs running side by side. The tables of this record were printed by
``scripts/release_table.py`` from the two ``report.json`` files of the run
and by ``scripts/power_account.py`` from the base revision's power report;
the rest is quoted from the run's log.

Run 27, the release candidate, was the same ``make signoff`` at commit
``a461a16``. Both levels signed off there too, but one item of our own
change-order check failed on a fault of the check (it counted antenna
diodes as clock sinks), so ``make`` ended with an error. Commit ``b2562ab``
fixed the check; no build input changed between the two commits. Run 28's
tables from ``scripts/release_table.py`` are those of run 27 line for line,
every figure of both ``report.json`` files is equal except the RTL
simulation's seconds, ``runs/signoff.csv`` as recorded is the committed one,
and the two pictures redrawn from run 28's DEF and GDS are byte for byte
those of run 27 (``runs/csd_place.png``, ``runs/csd_route.png``). Sorted,
run 28's log has every line of run 27's log apart from times, the exit
status and the fixed check's item, and the final netlists and DEFs of both
revisions are byte for byte equal, so the figures below hold for both runs.

Release 1.2 is release 1.1 with its power under traffic cut from 61.21 to
42.62 mW. The levers are those of the power account
(``power_account.rst``) and runs 24 to 26 (``power_run24.rst``): the clock
tree stage (leaf drivers sized for slew, leaves of 8 sinks, no dummy loads),
the lane's write queue as a ring of gated entries, the statistic unit's
operands held between operations, 32 new clock gates in the RTL, and the
``u_select`` drivers sized in the first post-route ECO round for the change
order's loads. Every stage of the base gave the figures of runs 25 and 26,
and the change order's metal-only stage those of the trial on run 26's base
(``eco_metal.rst``).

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

Power
-----

The sign-off command's ``power`` check, at the typical corner in ``func``
mode on the window from 45,000 to 359,000 ns of the workload run, against
the locked goal of at most 52.0 mW:

=============  ===========  ===========  ============
figure (mW)    release 1.1  base         change order
=============  ===========  ===========  ============
total          61.21        42.62        42.63
clock          20.94        10.35        10.37
sequential     22.86        15.78        15.77
combinational  13.91        12.99        13.00
macros         3.49         3.49         3.49
internal       42.93        28.28        28.27
switching      18.26        14.32        14.34
=============  ===========  ===========  ============

``workload_ns`` is 314,000 in both revisions, as in release 1.1, so the
window holds the same traffic. The base is 9.4 mW under the goal, and the
power cut is 30% where the plan asked for 15%.

By class (``scripts/power_account.py`` on the base revision's final netlist
and the command's instance table), in mW with the cell count. The release
1.1 column is from ``power_account.rst``:

=============================================  ============  ============  ======
class                                          release 1.1   release 1.2   change
=============================================  ============  ============  ======
clock buffers, free branches of clk            13.37 (1006)  6.33 (654)    -7.04
clock buffers, gated branches                  5.01 (1749)   1.82 (1536)   -3.19
clock delay chains at the root                 1.88 (80)     1.67 (90)     -0.21
clock buffers of hclk                          0.46 (54)     0.22 (37)     -0.24
clock gates                                    0.22 (112)    0.32 (155)    +0.10
flops behind clock gates                       10.33 (4749)  8.06 (5656)   -2.27
enable flops on free leaves                    7.25 (1538)   3.74 (794)    -3.51
other flops on free leaves                     4.45 (787)    3.15 (629)    -1.30
spare flops                                    0.84 (158)    0.83 (158)    -0.01
combinational, lane                            5.89          5.87          -0.02
combinational, statistic                       1.45          0.32          -1.13
combinational, correlation                     1.40          1.36          -0.04
repair and port buffers                        4.79          5.03          +0.24
hold delay cells                               0.24 (706)    0.02 (249)    -0.22
SRAM macros                                    3.49          3.49          0
=============================================  ============  ============  ======

The clock network (buffers, delay chains and gates) fell from 20.9 to
10.4 mW. Most of it is the free branches, whose 480 ``buf_8`` leaves became
230 ``buf_1``, 982 ``buf_2``, 288 ``buf_4`` and 6 larger drivers of up to 8
sinks each. The flops fell by 7.1 mW: 907 more flops sit behind gates, 744
enable flops left the free leaves with their hold multiplexers, and the
lane's write queue entries load once in 13 cycles. The statistic unit's
logic fell by 1.1 mW once its operands hold between operations.

The plan's last lever, sizing cells down after closure and reviewing the
hold delay cells against useful skew, was not used. The cut was reached
without it, and the base's worst path, which the change order's wires pass,
already has less than the 0.15 ns that review item P2 asks for.

Clock tree
----------

========================================  ==============  ==============
                                          release 1.1     release 1.2
========================================  ==============  ==============
leaf sinks, most                          6               8
leaf drivers                              480 ``buf_8``   230 ``buf_1``, 982 ``buf_2``,
                                                          288 ``buf_4``, 6 larger
trunk drivers                             306 ``buf_8``   509 ``buf_8``, 4 ``buf_16``
dummy loads on free branches              165             0
clock gates                               112             155
free registers' insertion, slow (stage)   3.205 ns        2.933 ns
gated branches after balance              -0.041 to       -0.061 to
                                          +0.230 ns       +0.112 ns
mean clock arrival, slow (sign-off)       2.994 ns        2.713 ns
clock skew, slow (sign-off)               0.424 ns        0.410 ns
port register skew, slow (sign-off)       0.212 ns        0.242 ns
worst clock slew, typical (sign-off)      111.9 ps        113.9 ps
gated branches, slow (clock check)        not checked     -0.052 to
                                                          +0.170 ns
========================================  ==============  ==============

The mean clock arrival at the registers is 0.28 ns earlier than in release
1.1, although the leaf drivers are smaller. The port registers' skew rose
by 0.03 ns and stays well under the limit of 0.5 ns, and the clock slew stays under 150 ps. The 155 gated branches land
from 0.052 ns before to 0.170 ns after the free registers (2.730 ns at the
slow corner), and every SRAM port is clocked 0.5 to 1.1 ns ahead of its
capture registers. The 85 registers that launch the change order's tapped
nets sit on free leaves (P1).

Timing by mode and corner
-------------------------

Worst slack of each mode and corner, in ns, at maximum RC for setup and at
each corner's RC for hold:

=====  ===============  ==============  ==================  =============  =================
mode   corner           csd setup (ns)  csd_eco setup (ns)  csd hold (ns)  csd_eco hold (ns)
=====  ===============  ==============  ==================  =============  =================
func   slow_1p08V_125C  +0.083          +0.017              +0.147         +0.148
func   typ_1p20V_25C    +1.736          +1.735              +0.103         +0.103
func   fast_1p32V_m40C  +2.198          +2.198              +0.050         +0.050
shift  slow_1p08V_125C  +3.941          +3.941              +0.147         +0.148
shift  typ_1p20V_25C    +5.483          +5.483              +0.103         +0.103
shift  fast_1p32V_m40C  +6.385          +6.385              +0.050         +0.050
=====  ===============  ==============  ==================  =============  =================

The worst paths of the base revision::

    setup/func/slow_1p08V_125C  0.0827 ns  u_stat.e_value[0] to u_stat.d_last[35]
    hold/func/fast_1p32V_m40C   0.0495 ns  cm_data[48] to u_loader.sh_cm_wdata_b[16]
    hold/func/typ_1p20V_25C     0.1029 ns  cm_data[17] to u_loader.sh_cm_wdata_a[17]
    hold/func/slow_1p08V_125C   0.1470 ns  u_thr.rdata[4] to u_regs.thr_addr[8]

The worst setup path runs inside the statistic unit, from the normalized
energy into the pass's ``d_last``, as in run 25 (release 1.1:
``u_corr.update_column[1]`` to ``term_word[3]``, +0.091 ns). The change
order's worst setup path is this same base path, which its rerouted wires
take to +0.017 ns, and its own endpoints keep more: in its final stage the registers of ``u_select`` have +0.925 ns
of setup (the compare into ``floor_pick``, -0.040 ns in run 25 before the
``u_select`` drivers were sized).

Layout checks and the change order's budget
-------------------------------------------

=============  ==========================================================================  ==========================================================================
check          csd                                                                         csd_eco
=============  ==========================================================================  ==========================================================================
drc            pass, 0 markers                                                             pass, 0 markers
lvs            pass, compared 465171 instances, 76970 nets and 312 ports                   pass, compared 465171 instances, 76965 nets and 312 ports
IR drop VDD    0.10917 % (at most 3), 1.31 mV at clkbuf_4_6_0_clk_regs (1148.12, 847.172)  0.10975 % (at most 3), 1.32 mV at clkbuf_4_6_0_clk_regs (1148.12, 847.172)
IR drop VSS    0.12433 % (at most 3), 1.49 mV at clkbuf_5_7_0_clk_regs (1211.96, 487.317)  0.1245 % (at most 3), 1.49 mV at clkbuf_5_7_0_clk_regs (1211.96, 487.317)
cells_added    n/a                                                                         0
cells_removed  n/a                                                                         0
cells_resized  n/a                                                                         0
cells_moved    n/a                                                                         0
=============  ==========================================================================  ==========================================================================

DRC ran every deck of the kit and took 6,724 s on the base revision and
7,175 s on the change order, the two side by side (run 27: 7,711 and
6,882 s). The change order's
``frozen`` check passed every item (ports, clock tree, placement, base
layers, pins, pin order, outline and the four layers above Metal5), and the
goals' figures were::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=510

So the change order added, removed, resized and moved no cell, against
goals of 0, and the two revisions share every base layer. It routed 510
nets again (release 1.1: 386).

Spares used and left
--------------------

The patch took its cells from the change order's set, and antenna repair
took 5 of its diodes (two each for ``result_order[1]`` and
``spare_select_buf_4_0_out``, one for ``spare_copy_sdfrbpq_1_10_scan``).
The change order's own check lists what it used and what is left::

    frozen: copy set used 73 (1 a21o_1, 1 a21oi_1, 3 antennanp, 5 buf_4, 2 inv_1, 16 mux2_2, 5 mux4_1, 1 nand2_1, 16 nand2b_2, 1 nand3_1, 2 nor4_2, 1 or4_1, 19 sdfrbpq_1), left 32
    frozen: select set used 61 (1 and2_1, 2 antennanp, 4 buf_4, 31 mux2_1, 3 nand4_1, 4 nor2b_1, 1 sdfrbpq_1, 15 xnor2_1), left 33
    frozen: tap set used 40 (40 buf_8), left none
    frozen: general spare clusters untouched                     PASS (1188 cells and ties, 0 touched)

Left for later fixes in the set: 65 cells (24 of them diodes), besides the
66 general clusters (1,188 cells and ties), which the change did not
touch.

Flow and own checks
-------------------

The base flow's stages, against release 1.1's:

===============================  ====================  ====================
base stage                       release 1.1           release 1.2
                                 setup / TNS / hold    setup / TNS / hold
===============================  ====================  ====================
placement                        -0.046 / -0.095 /     -0.191 / -0.763 /
                                 -0.226                -0.200
clock tree                       +0.061 / 0 / +0.075   +0.041 / 0 / +0.069
global route                     -0.056 / -0.555 /     -0.143 / -5.782 /
                                 +0.043                +0.061
detailed route, extracted        +0.094 / 0 / -0.082   +0.103 / 0 / -0.009
ECO round 1, extracted           +0.091 / 0 / -0.072   +0.084 / 0 / +0.001
ECO round 2, extracted           +0.093 / 0 / +0.042   +0.082 / 0 / +0.052
final, sign-off's RC corners     +0.091 / 0 / +0.042   +0.082 / 0 / +0.052
sign-off, slow and fast          +0.091 / 0 / +0.049   +0.083 / 0 / +0.050
===============================  ====================  ====================

The first post-route round sized 125 drivers of ``u_select`` whose output
slew at slow was above 0.5 ns, so that the change order's loads on their
nets cost little (``power_run24.rst``, run 26), and routed 447 nets again.
The registers of ``u_select`` keep 1.680 ns of setup in the base revision's
final stage.

Our own checks of the base revision passed: the X-check (``XCHECK PASS``),
54 of 54 floorplan checks, the clock tree check (clock nets of at most 8
sinks, every SRAM port ahead of its capture registers, the 155 gated
branches against the free registers, the 85 launch registers of the tapped
nets on free leaves, 1.865 ns of setup on the registers of ``u_select``),
the scan shift through 8 chains of 7,237 flops (1,014, 1,014, 1,014, 1,031,
1,022, 1,014 and 1,015 on ``clk``, 113 on ``hclk``, 158 of them spare
flops), and the spare check. The self-tests failed as they must: the clock
check on a list of 512 gated registers given as launch registers, and the
spare check on a spare flop planted in the ``hclk`` chain::

    clocks: tapped nets launched from free leaves        FAIL (512 registers, 512 gated, first u_stat.g_energy\[0\].word\[0\]$_DFF_P_)
    spares: chain of u_corr.spare_02_sdfrbpq_1_0                 FAIL u_corr.spare_02_sdfrbpq_1_0 on clk, in chain 7 (scan_in[7]) of hclk (113 of 114 flops on hclk)

The change order's own checks gave::

    frozen: connections outside u_select and the spares          PASS (233594 pins held, 0 changed)
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_leaf_249_clk_regs)
    frozen: general spare clusters untouched                     PASS (1188 cells and ties, 0 touched)
    frozen: PASS

and its self-test failed as it must on a planted connection change::

    frozen: connections outside u_select and the spares          FAIL (233594 pins held, 1 changed) (first: u_stat.d_last\[0\]$_DFFE_PN_/D on _084020_, now on _083938_)

In run 27 the second item read ``FAIL (largest 10, clknet_leaf_34_clk)``
and ``make`` ended with an error, with ``eco-frozen`` as its one failed
target. That was a fault of the check, not of the layout. Six of the ten pins
on ``clknet_leaf_34_clk`` are antenna diodes that the base's router hung on
the net to ``u_corr_b``'s clock pins, and the check counted them as sinks.
Sign-off's fanout check does not (``clkbuf_leaf_34_clk/X``, 4 at most 8),
and the base's clock check had left diodes out since run 25; the change
order's check had not. Since commit ``b2562ab``, ``scripts/check_frozen.tcl`` leaves
diodes out too. The rest of the change order's own checks passed in both
runs: the scan shift through the same 8 chains and 7,237 flops, and the
views.

Each revision's SPEF views were compared with sign-off's file of the same
corner by ``make views-spef`` and ``make eco-views-spef``: 75,882 nets and
1,687,504 capacitances in the base, every pair equal in names, ports,
connections, nodes and resistors, with every capacitance within 2e-05 of
its value, and all six comparisons passed.

What stays open
---------------

- ``dominance_range`` in ``signoff/pending``, as in releases 1.0 and 1.1:
  the change order's 16-bit copy of the first statistic saturates at 255.996
  once the statistic reaches 65,536, so above that the floor is weaker than
  the rule. The bench tests the statistic just below and above 65,536 and at
  2^20.
- Because that row is open, ``signoff run --release`` was not run on either
  configuration.
- The lock check ran apart from the clone, as above.
- Release 1.1 stays at commit ``4676fb8``. Its ``.ci/run`` passed in a
  fresh clone with an empty home folder and no locked limits beside it
  (lock N/A, 7 minutes), on the same day as run 28. Its full ``make
  signoff`` was not run again in this job; run 23 is its record.
- The change order's worst path is a base path of the statistic unit,
  ``u_stat.e_value[0]`` to ``u_stat.d_last[35]``, which its rerouted wires
  take from +0.082 to +0.017 ns. Review item P2 asks for 0.15 ns on paths
  that the change's nets pass, and this base path has 0.082 ns, so a later
  change whose wires pass the statistic unit has less room than this one.
- ``make prove-lane`` and ``make prove-power`` read release 1.1's RTL from
  the repository's history, so they need a full clone, and they are not part
  of ``make ci`` or ``make signoff``. They passed at commit ``82e8d60``,
  and again in the working repository after run 27 (commit ``b2562ab``,
  the RTL of run 28), in about 3.5 minutes each, with each of their planted faults
  failing.
