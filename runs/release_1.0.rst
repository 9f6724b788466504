Run 18: release 1.0
===================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``d964e9e`` with an empty build folder, run once from start to end without a
stop or a change. It built both revisions to GDS, ran the sign-off command on
``signoff/csd.toml`` and ``signoff/csd_eco.toml``, our own checks and the
hand-off views of both. It took 4 hours 18 minutes: the base flow 1 hour 34
minutes on 8 threads, the change order 44 minutes on 4, the base revision's
sign-off and own checks 1 hour 50 minutes and the change order's 2 hours, the
two side by side. ``make`` ended without an error. The tables of this record were
printed by ``scripts/release_table.py`` from the two ``report.json`` files of
the run; the rest is quoted from the run's log.

Every stage of the base flow gave the same figures as run 17, and the
placement and routed pictures drawn from run 18 are byte for byte those of run
17 that are committed in ``runs/``.

Verdicts
--------

=======  =======  =============
level    verdict  failed checks
=======  =======  =============
csd      PASS     none
csd_eco  PASS     none
=======  =======  =============

The lock check reads the locked limits outside the repository, which the
clone has not, so it is N/A in the clone. It was run on its own in the working repository at the same
commit (``--only lock``, 2 of 2 items passed).

Timing by mode and corner
-------------------------

Worst slack of each mode and corner, in ns, at maximum RC for setup and at
each corner's RC for hold:

=====  ===============  ==============  ==================  =============  =================
mode   corner           csd setup (ns)  csd_eco setup (ns)  csd hold (ns)  csd_eco hold (ns)
=====  ===============  ==============  ==================  =============  =================
func   slow_1p08V_125C  +0.022          +0.022              +0.178         +0.178
func   typ_1p20V_25C    +2.057          +2.057              +0.094         +0.094
func   fast_1p32V_m40C  +2.390          +2.390              +0.039         +0.039
shift  slow_1p08V_125C  +3.799          +3.799              +0.193         +0.186
shift  typ_1p20V_25C    +5.409          +5.409              +0.118         +0.119
shift  fast_1p32V_m40C  +6.332          +6.332              +0.040         +0.043
=====  ===============  ==============  ==================  =============  =================

The worst paths of the base revision::

    setup/func/slow_1p08V_125C 0.021722 ns, u_corr.update_column[1]$_DFF_P_/Q to u_corr.g_schur[1].term_word[3]$_DFF_P_/D
    hold/func/fast_1p32V_m40C  0.038933 ns, u_regs.thr_wdata[9]$_DFFE_PP_/Q to u_thr.u_macro/A_DIN[9]
    hold/shift/fast_1p32V_m40C 0.039815 ns, u_lane0.b_wdata[28]$_DFF_P_/Q to u_res_f1_a.u_macro/B_DIN[28]

The change order's worst setup path is the same base path (+0.022225 ns,
0.5 ps better than the base revision's), and its worst hold paths are those
of the base revision in the functional mode. In shift mode its worst hold is
+0.043 ns at fast, on the base path above, and +0.119 ns at typical, into a
scan input of ``u_corr``.

Layout checks and the change order's budget
-------------------------------------------

=============  ======================================================================  ======================================================================
check          csd                                                                     csd_eco
=============  ======================================================================  ======================================================================
drc            pass, 0 markers                                                         pass, 0 markers
lvs            pass, compared 455327 instances, 77164 nets and 312 ports               pass, compared 454634 instances, 77304 nets and 312 ports
IR drop VDD    0.12467 % (at most 3), 1.5 mV at delaybuf_71_clk (1160.4, 847.227)      0.12608 % (at most 3), 1.51 mV at delaybuf_71_clk (1160.4, 847.227)
IR drop VSS    0.15875 % (at most 3), 1.91 mV at clkbuf_0_clk_regs (1188.24, 850.889)  0.16025 % (at most 3), 1.92 mV at clkbuf_0_clk_regs (1188.24, 850.889)
cells_added    n/a                                                                     140
cells_removed  n/a                                                                     0
cells_resized  n/a                                                                     0
cells_moved    n/a                                                                     0
=============  ======================================================================  ======================================================================

DRC ran every deck of the kit and took 5,691 s on the base revision and
6,685 s on the change order, most of it in the latch-up deck. The base revision has no ``cells_*`` figures, because its configuration has
no ``[frozen]`` table.

Flow and own checks
-------------------

===============================  =========  ==========  ============
base stage                       setup WNS  TNS         hold WNS
===============================  =========  ==========  ============
placement                        -0.004     -0.022      -0.229
clock tree                       +0.091     0           +0.039
global route                     -0.228     -1.897      +0.026
detailed route, extracted        -0.308     -2.210      -0.060
ECO round 1, extracted           -0.383     -4.860      +0.008
ECO round 2, extracted           +0.022     0           +0.023
ECO round 3, nothing to repair   +0.022     0           +0.023
sign-off, slow and fast          +0.022     0           +0.039
===============================  =========  ==========  ============

The change order repeated run 17 line for line. The patch added 126 cells
and reconnected 16 registers, the ECO stage added 140 cells with 7 tap
buffers and routed 311 nets again, and its extraction read -0.045 ns at
``floor_value[2]``. The post-route stage moved no tap buffer and sized four
patch cells. It then read its worst endpoint at +0.022 ns (slow) and left
four endpoints below its aim of 0.03 ns, for which it found no further
size::

    eco: size u_select/eco_1596_ sg13g2_nand2b_1 to sg13g2_nand2b_2, u_select/floor_value[2]$_SDFFCE_PN1P_/D from -0.045 to 0.012 ns
    eco: size u_select/eco_1597_ sg13g2_mux2_1 to sg13g2_mux2_2, u_select/floor_value[2]$_SDFFCE_PN1P_/D from 0.012 to 0.034 ns
    eco: size u_select/eco_1582_ sg13g2_nand2b_1 to sg13g2_nand2b_2, u_select/floor_value[9]$_SDFFCE_PN1P_/D from -0.043 to 0.073 ns
    eco: size u_select/eco_1571_ sg13g2_nand2b_1 to sg13g2_nand2b_2, u_select/floor_value[14]$_SDFFCE_PN1P_/D from 0.022 to 0.131 ns

The sign-off command counts 140 cells added and none removed, resized or
moved (the resized cells are the patch's own), against 150 and 200. Its
frozen check found no change to ports, logic outside the patch, the clock
tree, placement, pins or outline. ``rtl`` proved the routed netlist against
the patched RTL (103 of 103 outputs, 7,104 of 7,133 register next states,
every clock, reset and macro input, and no difference in 64 random runs), and
``equiv`` against the resynthesized patched netlist (7,094 of 7,094
registers). The patched bench passed every run, the dominance cases
(``eco_strong``, ``eco_boundary``, ``eco_saturation``, ``eco_bursts``) among
them, with a worst burst of 6,344 cycles and a turnaround of 3.

Our own checks of the base revision passed: the X-check (``XCHECK PASS``), 54
of 54 floorplan checks, the clock tree check (every SRAM clock pin ahead of
its capture registers, ``u_select`` leaves of at most 6 sinks and 0.954 ns of
setup slack on its registers) and the scan shift through 8 chains of 7,074
flops (995, six of 996, and 103 on ``hclk``). The change order's own checks passed too::

    frozen: 7 macros unchanged                                   PASS 0 changed
    frozen: 2463 clock tree cells unchanged                      PASS 0 changed
    frozen: 73917 cells outside u_select unchanged               PASS 0 changed
    frozen: 143 new cells in u_select, its region or beside a pin PASS 3 diodes outside the region, 0 other cells elsewhere
    frozen: 7 cells of u_select outside its region are tap buffers PASS 0 elsewhere
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_leaf_282_clk_regs)

and its self-test failed on a planted move, as it must. The scan shift of its
netlist passed through the same 8 chains, now 995, 996, 1,015, 997, 996,
996, 996 and 103 flops (the 20 new flops joined chains 2 and 3).

The views of the base revision were read back and compared with the block's
own timing at each corner: 136 figures a corner, at most 0.47 ps apart (slow),
0.44 ps (typical) and 0.35 ps (fast). The change order's views agree as closely (0.47, 0.44 and 0.34 ps), and its
slow SPEF holds 1.12 times and its fast SPEF 0.88 times the nominal
extraction's capacitance.

Other figures of the base revision: 120,126 synthesized cells (59,570 without
buffers and ties), 7,074 registers, cell area 1,161,252 um2 (58.7% of the core
with the macros), 48.5 mW on the bench's workload, DRC in 5,691 s, mutants
90% and 95% (control), coverage 99.5% of lines and 99.1% of branches. The
surviving mutants are those read in ``04_latency_mutants.rst`` (all 9, 23,
27 and control 104). Each keeps every port equal to the unchanged RTL's in
every run, so no test can tell them apart and none gained a test.

What stays open
---------------

- ``dominance_range`` in ``signoff/pending``: the change order's 16-bit copy
  of the first statistic saturates at 255.996 once the statistic reaches
  65,536, so above that the floor is weaker than the rule. The bench tests
  the statistic just below and above 65,536 and at 2^20.
- Because that row is open, ``signoff run --release`` was not run on either
  configuration.
- The lock check ran apart from the clone, as above.
