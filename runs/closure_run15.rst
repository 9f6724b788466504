Run 15: closing the misses of the first full pass
=================================================

Run 15 takes the flow of run 14 through every stage again with one fix for
each class of sign-off miss that run 14 left. It was built from the RTL of
commit ``252f623`` and the flow of commits ``42a94a4`` and ``dc79e0e``. It
reached a routed database and one ECO round, and has no GDS and no sign-off
run yet.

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
first ECO round, extracted       -0.789     -16.935     +0.016
===============================  =========  ==========  ============  ========

Setup is at the slow corner and hold at the fast one. Detailed routing ended
with 0 violations and 0 antenna nets after its antenna rounds. Its
extraction read 1 slew miss.

The first ECO round delayed 3 capture leaves, changed 85 cells, routed 176
nets again and ended with 0 antenna nets. On the global-route estimate of
its new nets it read +0.493 ns of setup and -0.321 ns of hold, but its own
extraction read -0.789 ns of setup and 5 slew misses. The cause was not
found before this landed. The second round stopped with ``invalid command
name "NULL"`` in the useful-skew step (``flow/eco.tcl``, a capture register
without a clock net is the likely case). The best routed database of run 15
is therefore ``8_route.odb`` at -0.226 ns.

Sign-off
--------

Not run on run 15, which has no GDS yet. Run 14's figures stand in
``signoff/pending``. Run 14's DRC, started alone with its own ``--out``,
finished with 0 markers on every deck but ``extra4`` (the latch-up rule LU.c),
which was still running after 5 hours.

Not checked
-----------

- No sign-off, views, clock check or scan shift on run 15.
- The rtl check was run on run 15's scan netlist only (``-D stage=2_scan``):
  the same 372 registers and 6 outputs stay unpaired, now a ``tool:`` row.
- The tree table compares run 14's final extraction with run 15's tree
  estimate, which are not one measure.
- The late gated branches (lane pivot words, up to +0.31 ns) are left.
