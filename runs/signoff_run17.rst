Run 17: make signoff of both revisions
======================================

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository with an empty build folder. It is the first run of the synthesis
of ``runs/rtl_check.rst`` and of the change order's post-route repair. It
started at commit ``63ea517`` and stopped after the last ECO round, in the
DRC stage, because ``flow/drc_fix.tcl`` named a net of run 16's netlist
(``_071369_``) that the new synthesis does not have. Commit ``7b6aa3d``
changes only that stage, which now reports a missing net and leaves it out.
The clone was brought to ``7b6aa3d`` and ``make signoff`` resumed there, so
every stage from ``8_drc`` on, the sign-off of both revisions and our own
checks ran at ``7b6aa3d``, and the stages before it at ``63ea517``, whose
files for those stages are the same.

The base revision
-----------------

The new netlist has 117,404 cells (117,757 on run 16) and 7,074 registers.
It placed with fewer cells and closed with less work:

===============================  =========  ==========  ============
stage                            setup WNS  TNS         hold WNS
===============================  =========  ==========  ============
placement                        -0.004     -0.022      -0.229
clock tree                       +0.091     0           +0.039
global route                     -0.228     -1.897      +0.026
detailed route, extracted        -0.308     -2.210      -0.060
ECO round 1, extracted           -0.383     -4.860      +0.008
ECO round 2, extracted           +0.022     0           +0.023
ECO round 3                      nothing to repair
sign-off, slow and fast          +0.022     0           +0.039
===============================  =========  ==========  ============

Setup is at the slow corner and hold at the fast one, in ns. Round 2 sized
7 cells, added 8 skew buffers and 2 hold cells and buffered 9 SRAM inputs.
The worst paths at sign-off:

=====  ======================================  =====================================  =======
check  from                                    to                                     slack
=====  ======================================  =====================================  =======
setup  ``u_corr.update_column[1]`` (slow)      ``u_corr.g_schur[1].term_word[3]``     +0.022
hold   ``u_regs.thr_wdata[9]`` (fast)          ``u_thr`` data input                   +0.039
hold   ``u_regs.thr_wdata[9]`` (slow)          ``u_thr`` data input                   +0.178
=====  ======================================  =====================================  =======

The sign-off command passed every check::

    PASS  rtl          7 of 7 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 7006 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1.1613e+06 ... setup_slack_ns=0.021722 hold_slack_ns=0.038933
    SIGNOFF PASS csd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

IR drop is 0.16% at worst, mutants 90% and 95% (control), coverage 99.5% of
lines and 99.1% of branches. The two long DRC decks took 72 minutes (front
end) and 109 minutes (latch-up). ``runs/signoff.csv`` is the run's record.
Our own checks passed: the X-check, 54 of 54 floorplan checks, the clock
tree check (``u_select`` registers 0.954 ns of setup slack) and the scan
shift through 8 chains of 7,074 flops. The views' Liberty models are within
0.47 ps of the block's own timing at each corner.

The lock check reads the locked limits outside the repository, which the
clone has not, so it was run on its own in the working repository at the
same commit (2 of 2 items passed).

The change order
----------------

On the new base the patch copies the same 100 gates and 20 flops. The ECO
stage added 140 cells with 7 tap buffers and routed 311 nets again. Its
extraction read -0.045 ns, at ``floor_value[2]``. The post-route stage moved
no tap and sized four patch cells::

    eco: size u_select/eco_1596_ sg13g2_nand2b_1 to sg13g2_nand2b_2, u_select/floor_value[2]$_SDFFCE_PN1P_/D from -0.045 to 0.012 ns
    eco: size u_select/eco_1597_ sg13g2_mux2_1 to sg13g2_mux2_2, u_select/floor_value[2]$_SDFFCE_PN1P_/D from 0.012 to 0.034 ns
    eco: size u_select/eco_1582_ sg13g2_nand2b_1 to sg13g2_nand2b_2, u_select/floor_value[9]$_SDFFCE_PN1P_/D from -0.043 to 0.073 ns
    eco: size u_select/eco_1571_ sg13g2_nand2b_1 to sg13g2_nand2b_2, u_select/floor_value[14]$_SDFFCE_PN1P_/D from 0.022 to 0.131 ns

At sign-off the change order meets setup by 0.022 ns on the base's own
path, and no patch endpoint is among the 20 worst. Frozen, rtl, equivalence
and slack pass.

Its DRC was still running (the latch-up deck after 1 hour 55 minutes, longer
than the base's) when this record was written, so its verdict and its goals
(cells added and moved) are not in it.

Not checked
-----------

- The run is not one uninterrupted ``make signoff`` from a clean checkout:
  it resumed after the DRC stage's fix, as told above.
- The lock check, which the clone cannot run, was run apart (it passes).
- Timing of the new synthesis was not checked before the run.
- The change order's DRC, its goals, views and own checks, as above.
