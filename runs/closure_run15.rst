Run 15: closing the misses of the first full pass
=================================================

Run 15 takes the flow of run 14 through every stage again with one fix for
each class of sign-off miss that run 14 left. It was built from the RTL of
commit ``252f623`` and the flow of commits ``42a94a4`` and ``dc79e0e``, with
the ECO stage of this record's commit. It reached a filled GDS after two ECO
rounds, and the sign-off command has run on it in full (section Sign-off).

Setup on the coefficient paths
------------------------------

Run 14's sign-off missed setup at the slow corner by 0.365 ns on 21
endpoints, all from ``u_corr.pivot_length`` and the stage-1 products into
``operand_a`` and the coefficient file::

    Startpoint: u_corr.pivot_length[0]$_SDFFCE_PP1P_
    Endpoint: u_corr.operand_a[32]$_DFF_P_
      3.155 ^ u_corr.pivot_length[0]$_SDFFCE_PP1P_/CLK (sg13g2_sdfrbpq_2)
     10.559   data arrival time
      9.642 ^ u_corr.u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
     10.821 ^ u_corr.operand_a[32]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.346   slack (VIOLATED)

There were two causes.

- The tree. We read the clock arrival of every register of run 14's final
  database with the flow's extraction. The 628 registers behind u_corr's data
  gate came out 0.29 ns (median) before the free registers, while every other
  gated branch was within 0.17 ns of them or later. The tree builder hangs a
  clock gate on the tree by an estimate of its branch, and built a nine-level
  branch under that gate, so the estimate was off by more than two buffers.
  ``flow/cts.tcl`` now measures each gate's branch after the tree is built
  and puts buffers ahead of the clock pin of every gate that is early by more
  than half a buffer. Gates that are late are left. Moving them up the tree
  gained nothing, because the upper nets run far from the gates (the worst
  late branch stayed at +0.30 ns after three passes that moved 100 gates).
  A flat branch of one buffer level behind the weak gate cell was later
  still, at +0.67 ns. Both were tried on run 14's tree and dropped.
- The logic. With both ends of the worst path clocked at the free registers'
  arrival it would still miss by about 0.16 ns, because the shift, the 33-bit
  rounding adder and the 33-bit saturation compare take 7.66 ns of the 7.50
  that the period leaves. The saturation is now decided on the shifted
  product, ahead of the adder, of which only 19 bits remain (commit
  ``252f623``, listed in the specification's RTL freeze section). ``make
  prove`` shows the coefficient equal for every product that stage 1 can
  form.

Branch offsets from the free registers' median clock arrival at the slow
corner, in ns:

==========================  =========  =================  =================
branch                      registers  run 14, final      run 15, tree
==========================  =========  =================  =================
u_corr data gate            628        -0.290             -0.039
lane data gate              985        +0.022             -0.005
lane pivot words            1,408      +0.143             +0.143
u_corr coefficient file     576        +0.054             +0.055
u_stat energy file          512        +0.003             +0.147
u_corr mantissas            256        +0.046             +0.115
u_corr Schur terms          240        +0.125             +0.160
loader, matched filter      73         -0.174             -0.005
loader, correlation         71         -0.092             -0.007
==========================  =========  =================  =================

Run 14's figures are from its final database with the flow's extraction, run
15's from its tree with placement parasitics, so the two columns are not one
measure.

Setup repair
------------

Run 14 stripped every chain of two or more single-load rebuffer cells after
the first repair at the tree, and repaired without buffering afterwards,
because repair had strung 40 of them on one path. In run 15 that removal
took the tree from -0.184 to -0.656 ns: 62 of the 102 buffers that repair
had placed were in such pairs, and they were repeaters on long wires, such
as the 0.236 pF net of ``u_corr.operand_g[14]``. We did not prove why run 14
strung 40 buffers on one path. That tree stage ran on the platform's
placement wire values, which read long wires on the worst endpoints 0.11 ns
too fast (see below), so repair went on buffering paths whose real delay it
could not see. Run 15 runs on calibrated values, removes only runs of four or
more, and lets repair buffer at the tree, at global route and in the timing
ECO.

==========================  =========  ==========  ========  ============
tree stage of run 15        WNS (ns)   TNS (ns)    removed   hold (fast)
==========================  =========  ==========  ========  ============
before repair               -0.442     -19.050     -         -0.228
pairs removed               -0.632     -5.071      62        +0.064
runs of four removed        -0.119     -0.138      45        +0.064
==========================  =========  ==========  ========  ============

At global route 5 buffers sat in runs of four or more.

Estimates against extraction
----------------------------

The calibration is in ``rc_calibration.rst``. On run 14's netlist the global
route estimate read the 200 worst endpoints 0.19 ns too slow, and reads them
32 ps too fast with 0.9 times the platform's capacitance. Placement read them
0.11 ns too fast, and 18 ps too slow with 1.2 times the resistance and 1.05
times the capacitance. Run 15 reached global route at -0.255 ns, against
-0.541 ns in run 14.

Sign-off extracts with nominal resistance and 1.12 and 0.88 times the nominal
capacitance at its slow and fast corners. The flow's extraction scaled both by
1.11 and 0.89 until this run, and now scales only the capacitance.

Antennas
--------

The detailed route of run 15 first stopped with ``DRT-0206`` (a connectivity
error) in its third antenna round. Diodes push neighbouring cells aside, and
their wires no longer reached their pins. Every antenna round, in detailed
routing and in the ECO, now routes the nets of each moved cell again
(``antenna_rounds`` in ``flow/setup.tcl``). The ECO runs these rounds too,
which run 14's did not.

Slew
----

Run 14 left 23 pins over their slew limit. Two causes were found:

- One tie cell held BIST pins of two macros hundreds of microns apart, because
  ties were shared out in name order. Each macro's tied pins now get tie
  cells of their own along its pin edge (183 ties in run 15).
- Hold buffers and weak gates drove SRAM data inputs over long wires, and
  repair_design ran only before hold repair. Slew is now repaired after hold
  in every stage, with a 20% margin for the typical corner, whose SRAM limit
  is 20% below the slow one.

Stages
------

===============================  =========  ==========  ============  ========
stage (run 15)                   WNS (ns)   TNS (ns)    hold (ns)     overflow
===============================  =========  ==========  ============  ========
placement (ideal clocks)         -0.174     -1.835      -0.202
clock tree, after repair         -0.119     -0.138      +0.064
global route, after repair       -0.255     -1.794      +0.019        0
detailed route, extracted        -0.226     -0.365      -0.095
ECO round 1, first try            -0.789     -16.935     +0.016
ECO round 1, extracted           -0.068     -0.252      -0.096
ECO round 2, extracted           -0.001     -0.001      +0.021
sign-off, slow and fast          -0.0007    -0.0007     +0.035
===============================  =========  ==========  ============  ========

Setup is at the slow corner and hold at the fast one. Detailed routing ended
with 0 violations and 0 antenna nets after its antenna rounds. Its
extraction read 1 slew miss.

Timing ECO
----------

The first try of round 1 read +0.493 ns of setup at its end, and -0.789 ns
after its own extraction. The worst path ran from ``u_loader.active_bank``
through ``fanout30076``, a ``sg13g2_buf_1`` that repair had hung on 0.317 pF::

     8    0.317    1.991    1.581    6.449 ^ fanout30076/X (sg13g2_buf_1)

After ``read_spef`` the resizer has no parasitics source, so every net it
creates or changes is seen without wire. The stage now sets the placement
estimate as the source for changed nets (``est::set_parasitics_src``), and
every net it does not touch keeps its extracted parasitics. It also repairs
the design rules first, because the removed rebuffer chains had left seven
drivers above the fanout limit of 8 (``u_select/max_value[4]`` drove 12).

The worst path after routing was no longer a clock tree problem. It is the
5.7 ns multiplier of ``u_corr.prod_ii``, launched and captured on one leaf,
and built of ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1``, the only sizes in the
library. Repair stopped at -0.218 ns on it. The old useful-skew step, which
delayed whole leaves whose capture clock was early, could not help, and it
crashed on ``invalid command name "NULL"``. It was replaced by one that puts
single buffers between a failing endpoint's leaf and its own clock pin, as
long as that register's outgoing paths and its hold keep 0.1 ns more than
the buffer takes. Two buffers took ``prod_ii[31]`` from -0.226 to +0.030 ns.

Round 1 then read -0.068 ns and -0.096 ns of hold after its extraction. The
hold miss was ``u_lane0.b_wdata[26]`` into ``B_DIN[26]`` of ``u_res_f1_b``,
with the macro's 0.304 ns hold time at fast. The resizer had reported it
repaired, but the path holds no new cell. A second resizer round showed why::

        0 |       0 |       0 |            0 |    +0.0% |  -0.096 |  -0.096 | u_res_f1_b.u_macro/B_DIN[26]
    final |       0 |       0 |            0 |    +0.0% |   0.050 |   0.000 | ...

The resizer estimates every net it looks at again, which replaces their
extracted parasitics, and on the placement estimate the path met hold. The
same session then stopped on ``RSZ-0074`` while repairing slew. Round 2
therefore runs without the resizer. It places its cells by rule and
measures each one on the extracted parasitics: the skew buffers above,
``sg13g2_dlygate4sd3_1`` cells in front of a hold miss while its setup
slack stays above 1.0 ns, and a ``sg13g2_buf_4`` beside every macro input
above 0.45 ns at slow. It added 6 skew buffers, 2 delay cells and 4 SRAM
input buffers, and routed 24 nets again.

Round 1 that built this database ran before the rule-placed hold and slew
steps were added to the stage, so a rebuild runs them in round 1 too and
will not give the same cells.

Sign-off
--------

The sign-off command ran in full on the GDS of round 2 (``signoff run
signoff/csd.toml -j 6``). Setup misses at the slow corner by 0.7 ps on one
endpoint, and every other timing, electrical, antenna, placement, grid,
power and structure check passes::

    OPEN  slack        35 of 36 items passed, 453 s
            fail setup/func/slow_1p08V_125C: -0.000712 ns (at least 0), u_corr.pivot_length[0]$_SDFFCE_PP1P_/Q
            to u_corr.g_coefficient[12].word[4]$_DFF_P_/D; 1 of 14861 endpoints miss, by 0.000712 ns in all
    FAIL  antenna      1 of 2 items passed, 173 s
            fail pending/nets: nothing fails under the pending row csd:antenna:nets: remove the row
    FAIL  electrical   19 of 20 items passed, 444 s
            fail pending/slew/*: nothing fails under the pending row csd:electrical:slew/*: remove the row

The worst paths at sign-off, in ns:

=====  =====================================  ======================================  =======
check  from                                   to                                      slack
=====  =====================================  ======================================  =======
setup  ``u_corr.pivot_length[0]``             ``u_corr.g_coefficient[12].word[4]``    -0.0007
setup  ``u_corr.operand_a[22]``               ``u_corr.prod_ii[23]``                  +0.0006
setup  ``u_corr.pivot_length[0]``             ``u_corr.g_coefficient[15].word[4]``    +0.0033
setup  ``u_lane0.coef_held[2]``               ``u_lane0.prod_rr[30]``                 +0.0061
hold   ``u_lane0.b_wdata[22]`` (fast)         ``u_res_f1_a`` data input               +0.0352
hold   ``hresetn`` (fast, recovery path)      ``u_regs.irq``                          +0.0944
hold   ``u_loader.sh_res1_wdata[19]`` (slow)  ``u_res_f1_b`` data input               +0.1436
=====  =====================================  ======================================  =======

``g_coefficient[12].word[4]`` read +0.039 ns after routing, so round 2 did not
look at it, and round 2 stopped each skewed endpoint as soon as it read
zero. The next run gives the skew and hold steps a target of 0.02 ns rather
than zero, once the trial below is understood.

The rest of the command's checks on run 15, as its log gives them::

    PASS  lock, design, size, structure, crossings, equiv, bench, placement,
          parasitics, corners, grid, power, constrained, clocks, exceptions,
          sdc, coverage, routing, lvs, macros, gatesim, ir, mutants
    OPEN  rtl          4 of 6 items passed, 1719 s
    OPEN  drc          3 of 4 items passed, 11450 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (840.96, 305.51) in csd
    SIGNOFF FAIL csd (not signed off): 24 passed; failed: antenna, electrical; open: rtl, drc, slack, record

``antenna`` and ``electrical`` failed only on their pending rows, which had
nothing under them and are removed. The ``rtl`` check leaves the same 6 outputs and 372 register next states
unmatched as on run 14 and on run 15's scan netlist, which is the ``tool:``
row of ``signoff/pending``. IR drop is 0.14% on VDD and 0.18% on VSS. The own
checks pass on run 15: the clock tree check (every SRAM clock 0.11 to
0.36 ns ahead of its earliest capture register, ``u_select`` leaves at most 6
sinks, 1.501 ns of setup slack on its registers), 54 of 54 floorplan checks,
and the scan shift through all 8 chains of the final netlist.

Not checked
-----------

- The DRC marker is not yet read in the layout. The command's DRC finished
  on every deck in 11,450 s with one marker, ``M2.b`` (Metal2 space or
  notch, 0.21 um) at (840.96, 305.51) um, among the base cells ``_159987_``
  (``sg13g2_a21o_1``) and ``_159981_`` (``sg13g2_xnor2_1``) at a row
  boundary. The detailed router reported no violation there. Run 14's DRC
  had no marker.
- The skew target of 0.02 ns was tried once outside the flow on round 2's
  database. Its stage reported -3.610 ns of setup after the skew step, which
  we did not explain, and it was stopped. The flow keeps the target of zero
  until that is understood.
- The tree table compares run 14's final extraction with run 15's tree
  estimate, which are not one measure.
- The late gated branches (lane pivot words, up to +0.31 ns) are left.
