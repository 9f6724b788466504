Run 20: setup met before detailed routing
=========================================

Run 18 read +0.091 ns of setup after the clock tree, -0.228 ns after global
route and -0.308 ns on the extraction of its detailed route, and met setup
only through three post-route rounds (the first of them made it -0.383 ns).
We compared its worst endpoints in ``6_cts.odb`` (placement estimate),
``7_grt.odb`` (global-route estimate) and ``8_route.odb`` with
``8_route_slow.spef``, path by path, and read the clock arrival of every
register in the three. Four causes add up, all at the slow corner.

Cause
-----

- **Gated branches balanced on the wrong estimate.** The gate balance of
  ``flow/cts.tcl`` lines each gated branch up with the free registers on the
  placement estimate, which gives clock nets the signal wire values. It read
  the free registers at 3.623 ns where extraction has 3.280 ns, and by a
  different amount on each branch, since the free tree has about 24 buffer
  levels of long wires and a gated branch about ten short ones. Once routed,
  the 628 registers behind the data gate of ``u_corr`` captured 0.2 ns early,
  and every path from a free register into them lost that much.
- **Metal5 estimated at half its capacitance.** The platform's Metal5 value
  (0.857e-4 pF/um, 0.77e-4 after the calibration of run 14) is half that of
  the other layers, while run 18's nominal extraction gives 1.64e-4 pF/um
  over 24,710 nets. The global router puts long nets on Metal5, so they read
  fast, and none of the 50 worst extracted endpoints was repaired.
- **Global route repaired with no margin**, and nothing repaired setup after
  the rebuffer chains were removed or after 238 hold buffers and 142 diodes
  went in. Repair stopped at -0.010 ns and the stage ended at -0.228 ns.
- **Mirroring undone.** The first legalization of global route flips back the
  29,177 cells that ``optimize_mirroring`` flips at the end of the tree stage,
  so the tree's figure is read on a placement that is never routed. This
  costs nothing at the end, because repair runs after it, and it stays.

Median clock arrival of each gated branch against the free registers, in ns:

=========================  =========  ===============  ============  =========
branch                     registers  tree, placement  global route  extracted
=========================  =========  ===============  ============  =========
``u_corr`` data gate       628        -0.003           -0.213        -0.205
lane data gate             985        +0.122           -0.146        -0.133
loader, correlation gate   71         +0.054           -0.170        -0.187
free registers, arrival    2,235      3.623            3.409         3.280
=========================  =========  ===============  ============  =========

The worst paths show the early capture and the long Metal5 net::

    6_cts   u_corr.pivot_length[0] -> u_corr.operand_a[9]   launch 3.608  capture 3.670  +0.231
    7_grt   u_corr.pivot_length[1] -> u_corr.operand_a[9]   launch 3.564  capture 3.219  -0.228
    8_route u_corr.pending[15] -> u_corr.divisor[12]        launch 3.316  capture 2.929  -0.308

    7_grt   _199475_/Y (sg13g2_nor2_1)  wire 0.038 pF  slew 0.603 ns
    8_route _199475_/Y (sg13g2_nor2_1)  wire 0.091 pF  slew 1.268 ns, 294 of 380 um on Metal5

Fix
---

- ``flow/cts.tcl`` measures the built tree with clock wire values fitted to
  run 18's extraction (0.6e-3 kohm/um, 1.6e-4 pF/um) before the gate balance
  and repair. On run 18's tree every gated branch of 20 or more registers then
  reads within 0.038 ns of its extracted offset, against 0.27 ns before.
- ``flow/setup.tcl`` estimates Metal5 at 1.6e-4 pF/um and leaves the other
  layers at the calibration of ``rc_calibration.rst``.
- ``flow/global_route.tcl`` repairs setup with the tree's 0.05 ns margin and
  sizes once more after the rebuffer chains are removed, and prints the
  slack after each step.

A trial of the three changes on run 18's placement (trial B, 4 threads for
the tree and global route, 8 for detailed routing) gave:

=================================  ================  ================
stage, setup WNS / TNS (ns)        run 18            trial B
=================================  ================  ================
tree                               +0.091 / 0        +0.078 / 0
global route, after routing        -0.252 / -3.991   -0.231 / -10.886
global route, end of stage         -0.228 / -1.897   -0.006 / -0.006
detailed route, extracted          -0.308 / -2.210   -0.021 / -0.080
=================================  ================  ================

Its tree needed 544 hold buffers against 722 and its global route 56 against
238. The figures of the trial at global route are read with the new Metal5
value, which reads run 18's own ``7_grt.odb`` at -0.368 ns. The last misses of
the trial after extraction (``u_corr.update_column[1]`` into
``g_schur[*].term_word[3]``, -0.021 ns) again run through a buffer 224 um
away over Metal5 (0.048 pF at global route, 0.072 pF extracted). A Metal5
value of 1.85e-4 pF/um, the fitted value at sign-off's 1.12 times the
nominal capacitance, reads that path within 4 ps; it was read on the trial's
databases only and not run.

Run 20
------

Run 20 is the first full run with the fix, on the base with spare cells
(commit ``8812df5``, 66 general clusters), from global placement to the
final database on 8 threads. Global route reads with the new Metal5 value,
so its figures are stricter than run 18's.

=================================  ================  ================
stage, setup WNS / TNS (ns)        run 18            run 20
=================================  ================  ================
tree                               +0.091 / 0        +0.059 / 0
global route, after routing        -0.252 / -3.991   -0.268 / -10.394
global route, before repair                          -0.292 / -21.665
global route, after chain removal                    -0.125 / -3.078
global route, end of stage         -0.228 / -1.897   -0.038 / -0.055
detailed route, extracted          -0.308 / -2.210   +0.072 / 0
ECO round 1, extracted             -0.383 / -4.860   -0.428 / -3.274
ECO round 2, extracted             +0.022 / 0        +0.059 / 0
final, sign-off's RC corners       +0.022 / 0        +0.059 / 0
=================================  ================  ================

Detailed routing started with setup met and ended with 0 violations and no
antenna, and its extraction read +0.072 ns. Global routing had no overflow
(Metal2 at 52% and Metal3 at 57% of their resources). The worst setup
endpoints of the extracted detailed route, at slow::

    u_stat.divisor[12]$_DFFE_PP_/D                 10.73   10.66    0.07 (MET)
    u_corr.operand_a[28]$_DFF_P_/D                 10.46   10.37    0.09 (MET)
    u_stat.operand_a[16]$_DFF_P_/D                 10.67   10.54    0.13 (MET)

and the worst hold endpoints, at fast and at slow, all SRAM data inputs that
the first ECO round buffers::

    fast  u_res_f1_b.u_macro/B_DIN[28]    1.63    1.57   -0.06 (VIOLATED)
    fast  u_res_f1_b.u_macro/B_DIN[24]    1.63    1.58   -0.05 (VIOLATED)
    slow  u_res_f1_b.u_macro/B_DIN[28]    3.95    3.92   -0.02 (VIOLATED)
    slow  u_res_f0_b.u_macro/A_DIN[29]    3.88    3.87   -0.01 (VIOLATED)

The post-route rounds still lose setup before they gain it. The first
round's ``repair_design`` buffers two nets over the fanout limit with
``sg13g2_buf_1`` on the placement estimate, and once routed the first of them
drives 0.105 pF in 0.553 ns on ``u_lane0.pivot_word[25]`` to
``u_lane0.prod_ii[32]`` (-0.428 ns). The second round sizes those buffers up
(-0.428 to -0.001 ns) and ends at +0.059 ns. The same happened in run 18
(``fanout28943``, -0.383 to +0.101 ns). It costs a round, not the result, and
it stays as it is for now.

The final stage reports at sign-off's RC corners: setup +0.059 ns, hold
+0.010 ns at fast and +0.033 ns at slow, and 1.346 ns of setup on the
registers of ``u_select``. Hold is thinner than in run 18 (+0.039 ns), because
the second round fixed hold by 0.011 ns and the third found nothing to
repair.

Run 21
------

Run 21 repeats run 20 with the taps on the earliest net of each value and the
diodes spread through the clusters (flow of commit ``420029f``). It was
stopped after detailed routing in one session and taken on from the routed
database in the next, with the same stages and threads. Run 22, a full
``make signoff`` (``signoff_run22.rst``), built the same flow from an empty
folder and repeated it line for line, down to a byte-equal final DEF.

=================================  ================  ================
stage, setup WNS / TNS (ns)        run 20            run 21
=================================  ================  ================
global route, end of stage         -0.038 / -0.055   -0.056 / -0.555
detailed route, extracted          +0.072 / 0        +0.094 / 0
ECO round 1, extracted             -0.428 / -3.274   +0.091 / 0
ECO round 2, extracted             +0.059 / 0        +0.093 / 0
final, sign-off's RC corners       +0.059 / 0        +0.091 / 0
hold at final, fast / slow         +0.010 / +0.033   +0.042 / +0.155
=================================  ================  ================

The first ECO round had no setup to repair and no net over the fanout limit,
so it left no ``buf_1`` on the placement estimate and lost nothing, unlike
runs 18 and 20. It changed 92 cells and took one antenna round, and left
hold at -0.072 ns extracted. The second round put two delay cells in front
of SRAM data inputs and buffered ten more, and the third found nothing to
repair::

    eco: hold u_res_f1_b.u_macro/B_DIN[27] 0.163 ns
    eco: hold u_corr_a.u_macro/B_DIN[30] 0.254 ns
    eco: after repair setup WNS 0.091 ns (slow), hold WNS 0.048 ns (fast), 0.156 ns (slow), 0 slew misses
    eco: nothing to repair, 8_eco2 written as 8_eco
    final: 548 u_select endpoints, setup slack 1.695 ns (slow), hold slack 0.193 ns (fast)
    final: setup WNS 0.091 ns, TNS 0.000 ns (slow), hold WNS 0.042 ns (fast), 0.155 ns (slow)

The change order on run 21 is in ``eco_metal.rst``.

Not run
-------

- DRC of run 20. The sign-off command's other checks ran on it (see
  ``flow_runs.rst``). DRC of run 21's layout ran in run 22.
- A run with Metal5 at 1.85e-4 pF/um.
