Runs 24 and 25: power recovery
==============================

Two runs followed the power account (``power_account.rst``). Run 24 took the
new clock tree stage (commit ``a168870``) on release 1.1's netlist and
placement, from the clock tree to the final stage, to see the clock tree's
lever alone after routing. Run 25 built the whole flow from synthesis at
commit ``835d6bf``, with the RTL changes of the account (the lane's write
queue as a ring, the statistic unit's held operands, 32 new clock gates),
and then the metal-only change order on it. Both ran on 8 threads; the
change order on 4. Power is the sign-off command's ``--only power`` on the
final database, at the typical corner on the traffic window.

Power
-----

=======================================  ============  ============  ============
figure (mW)                              release 1.1   run 24        run 25
=======================================  ============  ============  ============
total                                    61.21         51.39         42.61
clock                                    20.94         11.47         10.35
sequential                               22.86         22.59         15.78
combinational                            13.91         13.84         12.99
macros                                   3.49          3.49          3.49
=======================================  ============  ============  ============

By class (``scripts/power_account.py``), in mW with the cell count:

=============================================  ============  ============  ============
class                                          release 1.1   run 24        run 25
=============================================  ============  ============  ============
clock buffers, free branches of clk            13.37 (1006)  7.14 (699)    6.32 (654)
clock buffers, gated branches                  5.01 (1749)   2.75 (1251)   1.82 (1536)
clock delay chains                             1.88 (80)     1.14 (66)     1.67 (90)
clock buffers of hclk                          0.46 (54)     0.22 (37)     0.22 (37)
clock gates                                    0.22 (112)    0.22 (112)    0.32 (155)
flops behind clock gates                       10.33 (4749)  10.26 (4749)  8.06 (5656)
enable flops on free leaves                    7.25 (1538)   7.13 (1538)   3.74 (794)
other flops on free leaves                     4.45 (787)    4.37 (787)    3.15 (629)
spare flops                                    0.84 (158)    0.83 (158)    0.83 (158)
combinational, lane                            5.89          5.89          5.87
combinational, statistic                       1.45          1.45          0.32
combinational, correlation                     1.40          1.40          1.36
repair and port buffers                        4.79          4.79          5.03
hold delay cells                               0.24 (706)    0.17 (439)    0.02 (249)
=============================================  ============  ============  ============

The clock tree stage alone took 9.8 mW off release 1.1 on the same netlist
(run 24), and the RTL changes 8.8 mW more (run 25). The statistic unit's
logic fell from 1.45 to 0.32 mW once its operands hold between operations.
The flops behind gates fell by 2.3 mW although 907 more of them are gated,
mostly the lane's write queue, whose entries now load once in 13 cycles.
Run 25's delay chains are longer than run 24's (90 buffers against 66),
because its many small gated branches come out later than the free
registers before the chains pad them.

The clock tree
--------------

========================================  ============  ============  ============
                                          release 1.1   run 24        run 25
========================================  ============  ============  ============
leaf sinks, most                          6             8             8
leaf drivers                              480 buf_8     146 buf_1,    230 buf_1,
                                                        933 buf_2,    982 buf_2,
                                                        318 buf_4,    288 buf_4,
                                                        5 larger      6 larger
trunk drivers                             306 buf_8     442 buf_8,    509 buf_8,
                                                        1 buf_16      4 buf_16
dummy loads on free branches              165           0             0
free registers' insertion, slow (stage)   3.205 ns      2.858 ns      2.933 ns
gated branches after balance              -0.041 to     -0.056 to     -0.061 to
                                          +0.230 ns     +0.120 ns     +0.112 ns
========================================  ============  ============  ============

Leaf drivers now carry 4 to 8 sinks, sized from ``buf_1`` up until their
sinks see 0.15 ns of slew at the slow corner. The leaf and trunk counts are
the stage's; the flow's later repairs add no clock buffer.

Timing
------

=============================  ============  ============  ============
stage                          release 1.1   run 24        run 25
=============================  ============  ============  ============
clock tree, setup / hold       +0.061 /      +0.075 /      +0.041 /
                               +0.075        +0.070        +0.069
global route, setup            -0.056        -0.120        -0.143
detailed route, extracted      +0.094        -0.046        +0.103
final stage, setup / hold      +0.091 /      +0.023 /      +0.101 /
                               +0.042        +0.054        +0.052
u_select registers             1.863 ns      1.595 ns      1.688 ns
=============================  ============  ============  ============

Run 25's worst paths at sign-off::

    setup/func/slow_1p08V_125C  0.1014 ns  u_stat.e_value[0] to u_stat.d_last[35]
    setup/func/slow_1p08V_125C  0.1317 ns  u_stat.e_value[0] to u_stat.d_last[34]
    hold/func/fast_1p32V_m40C   0.0498 ns  cm_data[48] to u_loader.sh_cm_wdata_b[16]
    hold/func/slow_1p08V_125C   0.1443 ns  u_thr.rdata[4] to u_regs.thr_addr[8]

The worst setup path now runs inside the statistic unit, from the normalized
energy into the pass's D, both behind gates of their own. Its 0.101 ns is
below the 0.15 ns that review item P2 asks for on paths that the change's
rerouted nets pass, which matters only if the change order's wires pass it.

Sign-off of run 25
------------------

``make base-signoff`` in run 25's clone (commit ``835d6bf``) ran the whole
sign-off of the base revision. 27 checks passed, DRC among them (every deck,
0 markers, 6,173 s), and two failed::

    FAIL  goals   fail pending/power_mw: nothing fails under the pending row
                  csd*:goals:power_mw: remove the row
    FAIL  record  fail cell_area_um2: 1.125e+06, recorded as 1.1847e+06
                  fail power_mw: 42.612, recorded as 52.336

The first is the power goal met under a pending row that the commit still
carried (it is removed since). The second compares with release 1.1's
recorded figures, which a release run writes anew (``--record``). Static IR
drop was 0.13%, coverage 99.46% of lines and 99.28% of branches, mutants
93.3% and 100% in control, the burst 6,344 cycles and the turnaround 3.

Our own checks on run 25's base passed: the X-check, 54 of 54 floorplan
checks, the clock check (after the fix below), its self-test (fails as it
must), the scan shift through every chain, and the spare check with its
self-test. The clock check first failed on a net of 10 sinks, six of them
antenna diodes that the router hung on the net to ``u_corr_b``'s clock pins;
it now leaves diodes out of the fanout, as sign-off does. The launch
registers of the tapped nets (85) sit on free leaves, and the 155 gated
branches land from -0.052 to +0.169 ns of the free registers at 2.730 ns.
Every memory is clocked 0.5 to 0.9 ns ahead of its capture registers, which
now sit behind the wrappers' gates.

The change order on run 25
--------------------------

``make eco`` built the metal-only change order on run 25's final database.
Every instance of the base kept its master, place and orientation, and the
command's ``frozen`` check passed all 11 items. ``signoff run
signoff/csd_eco.toml --only slack,power,clocks,electrical,frozen,goals``
gave 42.63 mW and passed clocks and electrical, but missed setup::

    fail setup/func/slow_1p08V_125C: -0.040395 ns (at least 0),
      u_select/pass[1]$_DFFE_PN0P_/Q to u_select/spare_select_sdfrbpq_1_0/D;
      1 of 15041 endpoints miss

The failing path is the compare into ``floor_pick``, through the base's
threshold multiplexer. In release 1.1 it met by +0.273 ns. Its data path is
0.39 ns longer here, almost all of it in one base cell: ``u_select/_2223_``,
a ``sg13g2_nor2_1`` on the multiplexer's select, drives 0.131 pF over 282 um
at 1.69 ns of slew (release 1.1's counterpart drove 0.038 pF at 0.59 ns).
The base path through it to ``threshold`` keeps 2.9 ns, so no repair of the
base looked at the cell, and a metal-only change cannot size it. The copy
path from the statistic unit, which P1 protects, met by +0.94 ns. The base's
worst path, ``u_stat.e_value[0]`` to ``u_stat.d_last[35]``, lost 0.053 ns to
the change's rerouted wires (+0.101 to +0.048 ns), as P2 warned for paths
under 0.15 ns.

A reserve on the threshold registers would not have caught it, since their
base slack is far above any reserve. The fix under trial sizes up every
driver of ``u_select`` whose output slew at slow is above 0.5 ns in the
first post-route ECO round (``flow/eco.tcl``), so that the patch's loads on
its nets cost little. Run 26 takes that round on run 25's routed database.

Run 26: u_select drivers sized for the change order
----------------------------------------------------

Run 26 took run 25's routed database through the ECO rounds again with the
new rule in the first one (``flow/eco.tcl``), which sized up 125 drivers of
``u_select``, and then built the change order on it. Sign-off's power and
slack on the base: 42.62 mW, setup +0.083 ns, hold +0.050 ns.

=========================================  =========  =========
change order                               run 25     run 26
=========================================  =========  =========
patch setup at placement estimate (ns)     +0.176     +0.924
u_select endpoints, final stage (ns)       -0.040     +0.923
block setup, final stage (ns)              -0.040     +0.017
block hold, final stage (ns)               +0.052     +0.052
nets over the antenna ratio after repair   0          1
=========================================  =========  =========

The compare now meets with room. Two things are left before the change
order can be accepted on this base:

- The block's worst path is a base path in the statistic unit, which the
  change's rerouted wires slowed to +0.017 ns (P2's concern).
- The metal-only stage's antenna repair left one net over the ratio
  (``result_order[1]``) after three rounds; every diode it tried stood 260
  to 270 um away.

``signoff run signoff/csd_eco.toml --only slack,antenna`` on run 26's change
order::

    PASS  slack    36 of 36 items passed
    FAIL  antenna  fail nets: 1 nets break an antenna rule: result_order[1]
                   on Metal3 at _194516_/A2 (ratio 328.51, at most 200.00)

Layout
------

.. image:: csd_place_run25.png

Run 25's placement with the units in color, the spare cells in black and the
155 clock gates in yellow, drawn larger than they are. The gates stand where
their enable logic pulled them, mostly far from their flops (release 1.1's
were 246 um from the middle of their flops on average). Moving or cloning
them was not done: of release 1.1's 112 gated branches only the lane's and
the correlation unit's data gates, open in 97% and 38% of the cycles, drew
more than 0.1 mW in their trees.

The antenna repair of the metal-only stage then took the diode nearest to
the gate's Metal3 island rather than to the gate (``eco_metal.rst``). On run
26's base the stage ended with no net over the ratio, and sign-off's
``--only slack,antenna`` on that change order passed both (setup
+0.017 ns). Runs 27 and 28 (``release_1.2.rst``) built runs 25 and 26 again from a
clean clone, as the release 1.2 candidate and as release 1.2.
