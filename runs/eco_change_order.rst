Change order: the dominance rule as an ECO
==========================================

The change order adds the dominance rule to ``u_select`` as the specification's
change-order section states it, and builds it as an ECO on the base revision's
final routed database. This record covers the first build of the ECO and,
at its end, the first ``make eco`` on run 15. The first build ran on the
final database of flow run 14 (flow of commit ``7cc84b0``), with the RTL of
commit ``437dd39`` and ``eco/rtl.patch``, in a scratch build folder, because
the base database was being rebuilt as run 15 at the time.
The stages and settings were the ones that ``eco/eco.mk`` runs.

The patch
---------

The statistic unit brings out the enables of its entry clock gates and the
value that it writes, without a change of its logic. ``u_select`` takes the
copy from the write to the entry of ``result_order[3:0]`` after the accept of
pass 0, and loads the threshold register with the larger of the table's
threshold and the copy.

=====================  =========  ========================================================
signal                 width      role
=====================  =========  ========================================================
``entry_write``        16         port, the enable of each entry's clock gate in ``u_stat``
``entry_value``        32         port, the value that ``u_stat`` writes (``post_value``)
``floor_value``        16         copy ``min(t1 >> 8, 0xFFFF)``, hold multiplexer
``floor_valid``        1          copy valid, cleared by ``rst_n`` and at the swap
``floor_high``         1          ``t1`` of 65,536.0 or more, from the write's cycle
``floor_late``         1          cycle after the take, when the copy saturates
``floor_pick``         1          registered compare of the copy with the table's threshold
=====================  =========  ========================================================

The first placed versions of the patch took the copy with its saturation in
the cycle of the write and compared it with the table in the threshold
register's cycle. At placement parasitics they missed setup by 2.16 ns on
``floor_value``, from ``u_stat.round3`` through the shift and saturation of
``post_value`` and our OR of its high byte, and by 1.51 ns on ``threshold``,
where the table's multiplexer ends at 8.67 ns and a ripple compare of 16
multiplexers took 3 ns more. The copy now takes the low bits in the write's
cycle and saturates one cycle later, the compare runs in four groups of four
bits, and its result is registered. The specification allows these registered
steps, because the statistic unit first reads the threshold 35 cycles after
the last possible write of the copy.

The base revision's bench (its 12 runs, unchanged) passes on the RTL of
commit ``dc79e0e`` with the patch, so the rule changes no decision of the
base cases, although the copy raises the threshold in some of their bursts.
The bench on the patched RTL also confirmed the schedule. With one lane, the
statistic of code ``k`` is written in ``R0 + 26 + k``, the threshold register
holds ``thr_eff`` three to five cycles later (five for a saturated copy), so
by ``R0 + 46`` at the latest, and the first threshold product of pass 1 is
issued in ``R0 + 76``.

The low bits of the copy follow every write to the entry of
``result_order[3:0]``, which keeps the take's conditions off the write's late
path. Only the write of ``t1`` sets the valid bit, and that entry is not
written again in the burst.

Synthesis and count
-------------------

The patched RTL went through the base revision's synthesis rule and settings
(``flow/config.mk``, ORFS in its own work folder). ``make eco-count`` compares
its ``u_select`` with the base synthesis of the same commit, which gave run 14
(its chip area, 2,384,823.9 um2, equals run 14's):

====================================================  =======
figure                                                cells
====================================================  =======
``u_select``, base synthesis                          2,706
``u_select``, patched synthesis                       3,031
gates added by structure (buffers and flops aside)    1,115
gates removed by structure                            828
new and changed registers' cones, beyond base nets    249
patch synthesis: gates                                100
patch synthesis: flops                                20
tie cells for the constant reset pins                 3
====================================================  =======

Against the base synthesis of run 15 (the RTL with the correlation-unit
change), ``make eco-count`` gave 2,724 and 3,031 cells, 1,143 gates added and
875 removed by structure, and the same 249 cells in the changed cones.

ABC maps the whole module again, so a structural compare finds over a
thousand gates that differ without a change of function. The cones of the 20
new registers and of the 16 changed ``threshold`` registers, cut where their
function meets a net that the base already has, hold 249 cells in the base's
delay mapping. That is over the budget of 150, so ``eco/patch_synth.tcl``
synthesizes ``u_select`` of the patched RTL once more, with the kept output of
the frozen threshold multiplexer as an input and every cell at an area of 1
for ABC. Its cones hold 100 gates and 20 flops.

What the ECO did
----------------

``eco/patch.tcl`` simulated the database's ``u_select`` and the patch on the
same 4,096 random patterns and listed the patch's gates that the database
lacks: exactly the 100 gates and 20 flops above. It found 125 of 126 input
bits of ``u_select`` by name and paired the last (``result_done``, whose net
was renamed in the base flow) by the registers that it feeds. ``eco/eco.tcl``
then copied the gates, made the new flops scan flops, reconnected the 16
threshold registers, simulated the 56 patched register pins again against the
patched synthesis (all equal), placed the new cells in ``u_select``'s region
with every other cell locked, joined the flops to the nearest ``u_select``
clock leaves (at most 8 sinks) and scan chains, repaired only the new cells
and nets, and routed the 274 nets that the change touched.

=================================================  ==============  ============
figure                                             ECO             limit
=================================================  ==============  ============
cells added (sign-off ``cells_added``)             131             150
cells moved (sign-off ``cells_moved``)             0               200
cells removed, resized                             0, 0
antenna diodes (physical, not counted above)       23
nets routed again by the stage                     274
nets whose wires changed (``nets_rerouted``)       674
patch setup slack, slow, extracted at nominal RC   +0.451 ns
patch hold slack, fast                             +0.229 ns
=================================================  ==============  ============

The 131 cells are the 124 of the patch (with one buffer that takes a new load
off ``pass[2]``, whose net had 8 loads) and 7 fanout buffers from the repair.
Detailed routing ended with 0 violations after each round. The antenna check
found 16 nets over the ratio, then 1, then none, and 22 and 1 diodes were
placed, 20 of them beside pins outside the region.

Sign-off of the ECO
-------------------

``signoff run`` with the change order's configuration, pointed at the scratch
build, ran in groups with ``--only``::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  crossings    10 of 10 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  frozen       8 of 8 items passed, 246 s
    FAIL  rtl          4 of 6 items passed, 494 s
    PASS  placement    3 of 3 items passed, 89 s
    PASS  antenna      1 of 1 items passed, 161 s
    PASS  grid         7 of 7 items passed, 418 s
    FAIL  electrical   13 of 19 items passed, 576 s
    PASS  parasitics   3 of 3 items passed, 580 s
    FAIL  slack        35 of 36 items passed, 582 s
    PASS  corners      12 of 12 items passed, 584 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  constrained  19 of 19 items passed, 950 s
    PASS  exceptions   3 of 3 items passed, 950 s
    PASS  clocks       16 of 16 items passed, 950 s
    PASS  sdc          23 of 23 items passed, 951 s
    PASS  macros       15 of 15 items passed, 1063 s
    PASS  routing      6 of 6 items passed, 1193 s
    PASS  gatesim      24 of 24 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  lvs          12 of 12 items passed, 1338 s

The bench includes the four change-order cases, which run in one run after
``short_burst``. Every miss is one of the base revision's own on run 14:

- ``slack``: setup at the slow corner -0.366 ns on 21 of 14,901 endpoints,
  from ``u_corr.pivot_length`` into ``u_corr.operand_a``, against -0.365 ns
  on 21 of 14,861 in the base.
- ``electrical``: the same 23, 17 and 14 SRAM pins over Liberty's slew.
- ``rtl``: the same 6 outputs and 372 register next states that synthesis left
  without partners. The list of unproved points names no register of
  ``u_select``, and ``equiv`` proves the ECO netlist against the patched synthesis.

Own checks
----------

``scripts/check_frozen.tcl`` compared the ECO's final database with run 14's::

    frozen: 7 macros unchanged                                   PASS 0 changed
    frozen: 2398 clock tree cells unchanged                      PASS 0 changed
    frozen: 74213 cells outside u_select unchanged               PASS 0 changed
    frozen: 154 new cells in u_select, its region or beside a pin PASS 20 diodes outside the region, 0 other cells elsewhere
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_leaf_369_clk_regs)

On a copy of that database with one inverter outside ``u_select`` moved by
one site (``eco/frozen_fault.tcl``, as ``make eco-frozen-selftest`` does) it
failed as it must::

    frozen: 74213 cells outside u_select unchanged               FAIL 1 changed (first: _110872_ was sg13g2_inv_1 144000 264600 MX, is sg13g2_inv_1 144480 264600 MX)

The scan shift through the ECO's final netlist passed on all 8 chains, with
7,119 flops (the base's 7,099 and the 20 new ones).

On run 15's final database
--------------------------

``make eco`` then ran on run 15's final database (``build/csd/9_final.odb``,
flow of commit ``26c0ddd``), whose synthesis matches the patched RTL's base.
The stage first stopped with ``eco: no region holds the cells of u_select``:
it looked only at the first cell of each group, and in run 15 that is one of
the tie cells that hold ``u_select`` pins. It now looks at every cell of the
group. The patch and its placement then ran as on run 14::

    patch: 20 new registers, 16 changed
    patch: 100 gates and 20 flops to copy, and 19 register pins on constants
    eco: 124 cells added by the patch, 16 registers reconnected
    eco: 56 patched register pins simulated equal to the patched synthesis
    eco: before repair, patch setup slack -0.921 ns (slow), hold slack 0.367 ns (fast)
    eco: after repair, patch setup slack -0.113 ns (slow), hold slack 0.367 ns (fast)
    eco: 132 cells added, 0 start cells moved or resized, 300 nets routed again

The patch's slack is on placement parasitics, and it was +0.451 ns after
routing on run 14. Detailed routing did not converge. It kept 3 to 7
violations through its 64 iterations and ended with four, all inside the
``u_select`` region::

    violation type: Short      net27555 / _085644_   (1346.71, 829.38) Metal1
    violation type: Short      net17162 / net17145   (1350.98, 829.38) Metal1
    violation type: Short      net27555 / _085644_   (1346.78, 829.42) Metal2
    violation type: Cut Short  net27555 / _085644_   (1346.79, 829.47) Via1

The first antenna round then found 8 nets and started another 64 iterations,
and we stopped the stage there. The same stage, stopped before routing and
written to a scratch database, showed the cause. At (1,347, 829) the patch's
``eco_1882_`` and ``eco_1883_`` are ``sg13g2_nor4_2`` cells 5.76 um wide,
placed where ``sg13g2_nor4_1`` cells had been legalized, so they overlap
``u_select/_3321_`` and ``eco_1576_``. Repair had sized them up after the
placement, and the stage legalized only the cells that repair added. It now
legalizes every new cell after repair.

With that change ``make eco`` ran through. Detailed routing ended with 0
violations, one antenna round placed diodes on 9 nets, and 143 cells were
added in all, 11 of them diodes. The final stage read the patch's 36
endpoints at +0.225 ns of setup and +0.252 ns of hold at nominal RC.

The sign-off command ran on the change order with every check but DRC
(``--only``, the DRC would not have finished in the session)::

    PASS  lock, design, size, structure, bench, crossings, equiv, antenna,
          parasitics, corners, coverage, placement, frozen, exceptions,
          constrained, clocks, sdc, power, routing, gatesim, grid, macros
    FAIL  electrical   17 of 19 items passed, 424 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_stat.g_energy[4].u_gate.u_cell/GATE
            2.749 ns (at most 2.507), u_select/eco_1567_/A0 2.749 ns (at most 2.507)
    FAIL  slack        35 of 36 items passed, 432 s
            fail setup/func/slow_1p08V_125C: -0.28873 ns (at least 0), u_stat.round3[0]$_DFF_P_/Q
            to u_stat.g_energy[0].word[25]$_DFF_P_/D; 28 of 14901 endpoints miss, by 5.545 ns in all

Both misses have one cause: the patch's new loads on the statistic unit's
write nets. The patch takes the entry enables and the value from nets of
``u_stat``, and every new load lies in the ``u_select`` region, so each tapped
net gains the wire from ``u_stat`` to the region. On the worst path the value
net of ``_174519_``, a ``sg13g2_nand2_1``, now carries 177 fF at 1.64 ns of
slew::

     6  177.0037    1.6359    1.3874 v _174519_/Y (sg13g2_nand2_1)

The stage holds every start cell and net, so repair could not buffer these
nets, and the patch's own paths were all it measured. The fix for the next
run is a buffer of the patch beside each tapped driver, so that the base net
keeps its wire and the long wire hangs on the buffer. That buffer is a cell of
``u_select`` outside its region, which ``scripts/check_frozen.tcl`` must then
allow next to the pin that it taps.

The own checks pass on this database::

    frozen: 7 macros unchanged                                   PASS 0 changed
    frozen: 2473 clock tree cells unchanged                      PASS 0 changed
    frozen: 76746 cells outside u_select unchanged               PASS 0 changed
    frozen: 143 new cells in u_select, its region or beside a pin PASS 7 diodes outside the region, 0 other cells elsewhere
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_0_hclk)

The check failed on a copy with ``_110340_`` moved by one site, and the scan
shift passed on all 8 chains with 7,119 flops. ``make eco-views`` wrote the
change order's views, and the SDC read back gives the sign-off figure (setup
-0.289 ns at slow). The patched bench gives a worst burst of 6,344 cycles and
a turnaround of 3 cycles.

On run 16's final database
--------------------------

Run 16's base database differs from run 15's only after detailed routing,
so the patch, its synthesis count and its placement repeat. The fix for
run 15's misses is a tap buffer of the patch (``sg13g2_buf_2``, named in
``u_select``) beside the driver of a tapped base net, which takes the new
loads, so that the base net keeps its own wire. ``scripts/check_frozen.tcl``
now requires every cell of ``u_select`` outside its region to be such a
buffer within 20 um of the driver that it taps; it failed as it must on a
copy with one tap buffer moved by 100 um::

    frozen: 16 cells of u_select outside its region are tap buffers FAIL 1 elsewhere (first: u_select/eco_tap0 is 101.9 um from _174519_)

Before the patch the stage measures the worst setup slack and slew of each
candidate net's base loads at placement parasitics, and again with the patch
placed. Of 65 tapped nets, 20 lose slack or slew to the patch. The budget
leaves room for about 16 taps beside the patch's 124 cells and the 8 buffers
that repair adds for the patch's own fanout. Three versions ran through
routing and the sign-off command (every check but DRC and rtl):

==================================  ========  ========  ========  ========
figure                              A         B         C         D
==================================  ========  ========  ========  ========
taps before repair, by margin       16        8         16        15
taps on patch paths after repair    0         3         1         2
cells added (``cells_added``)       148       143       149       149
setup WNS, slow (ns)                -0.172    -0.183    -0.262    -0.072
endpoints below zero                2         15        16        3
slew pins over at slow              0         3         0         0
==================================  ========  ========  ========  ========

A tapped the 16 nets with the least margin (the smaller of base slack and
slew margin against 2.507 ns), and every base endpoint of ``u_stat`` then
met setup and slew. Two endpoints of the patch missed, ``floor_value[1]``
behind two ``sg13g2_buf_1`` of ``u_stat`` whose net had not slowed enough to
be a candidate::

     5  169.1677    0.8706    0.8607    9.2898 v place17114/X (sg13g2_buf_1)
     9  121.8541    0.6297    0.8163   10.1062 v place17112/X (sg13g2_buf_1)
     1   36.1665    0.2140    0.5200   10.6262 v u_select/eco_1598_/Y (sg13g2_nand2b_2)

B tapped only candidates with less than 0.3 ns of margin and spent the
rest on the nets of patch paths still below 0.05 ns after repair. That fixed
``floor_value[1]``, but the entry enables of ``u_stat`` that it left untapped
read 2.0 to 2.2 ns of slew at placement parasitics and 2.86 ns at sign-off,
and carried 15 patch endpoints below zero::

     2  110.0694    2.8594    2.2725    8.1739 ^ _220453_/Y (sg13g2_nor4_1)
     1    7.6693    0.1227    0.9799    9.1538 ^ u_select/eco_1566_/X (sg13g2_mux4_1)

C tapped by margin as A did and kept one cell for the patch paths, taking
every patch path below 0.15 ns after repair, since the estimate had read the
patch 0.07 ns better than sign-off on A. Its one tap went to ``net17171``,
and ``net17112`` (the net of ``place17112``) found no room. Its worst path
then ran through an entry enable that a tap did not help, since the base net
of the ``sg13g2_nor4_1`` is slow on its own (2.35 ns of slew at sign-off).
D, the stage as committed, keeps two cells for the patch paths and taps
both nets. It misses by 0.072 ns on 3 endpoints, the worst behind a tap
buffer that drives the wire to the region::

     7  192.4156    0.5039    0.6303    9.3845 v place17111/X (sg13g2_buf_2)
     3  128.8477    0.3458    0.5201    9.9046 v u_select/eco_tap5/X (sg13g2_buf_2)
     1   60.7002    0.3117    0.5505   10.4550 v u_select/eco_1600_/Y (sg13g2_nand2b_2)

The ranking of the taps depends on placement estimates that read these long
nets optimistic, so one tap more or less moves the worst patch path between
the value nets and the entry enables. The patch's own repair also builds a
chain of three fanout buffers on the selected enable (``fanout30160`` to
``fanout30158``, 0.8 ns), where a tree would take one level.

A fifth try, D with ``sg13g2_buf_4`` taps in place of ``sg13g2_buf_2``, read
-0.063 ns on 12 endpoints (``--only slack``), its worst again through an
entry enable (``u_stat.op3`` into ``floor_value[6]``), so the stage keeps
``sg13g2_buf_2``. The remaining miss is listed in ``signoff/pending``. The
next steps are a tree in place of the fanout chain on the selected enable,
and taps ranked on the extraction of a first routed build rather than on
placement estimates.

``make eco-views`` wrote D's views. Their SDC read back gives the sign-off
figure (setup -0.072 ns at slow), and their Liberty models are within
0.44 ps of the block's own timing at each corner.

D's own checks pass: the frozen check (17 tap buffers, each within 20 um of
its driver, and 4 diodes outside the region), its fault run, and the scan
shift through all 8 chains.

Post-route repair of the patch
------------------------------

D's miss is a ranking made on placement estimates, and its own report at
the end of the ECO read +0.291 ns on the nominal extraction where sign-off
read -0.072 ns. A new stage, ``eco/resize.tcl``, repairs the routed patch
on its own extraction at sign-off's corners (``flow/extract.tcl`` with
``EXTRACT_DIR``, 1.12 and 0.88 of the nominal capacitance), which read
-0.072 ns on D, as sign-off did. Only cells that the change order added
change, and none is added. Two rules run on the paths below 0.03 ns, each
change measured on the endpoint and on the net that feeds the cell:

- A tap buffer moves up the base buffer chain that it hangs on, to a net
  with fewer than 8 loads, beside that net's driver. Every candidate place is
  judged on the placement estimate of the nets that it changes, the current
  one too.
- A patch cell takes a larger size of the same function.

Then the changed cells are legalized with every other cell held, their nets
and the nets that a tap left are routed again, and antennas and fill are
checked as in the ECO stage. The first extraction of D showed another
fault. The tap buffers' nets share their names with the buffers, and SPEF's
``net:N`` nodes were then read as pins of the buffer (504 warnings
``STA-1652``), so the tap nets had no parasitics. Both the
extraction and the stage now rename such nets, as the final stage already
did.

On D (run 16's base), sizing alone took ``eco_tap5`` to ``sg13g2_buf_8``
and ``eco_1599_`` to ``sg13g2_mux2_2`` and left ``floor_value[1]`` at
-0.019 ns and ``floor_high`` at -0.016 ns, both behind two base buffers of
a chain ahead of their taps::

     5    0.170    0.874    0.863    9.293 v place17114/X (sg13g2_buf_1)
     8    0.062    0.324    0.597    9.889 v place17112/X (sg13g2_buf_1)
     2    0.071    0.077    0.272   10.162 v u_select/eco_tap16/X (sg13g2_buf_8)

With the tap rule first, the stage moved three taps and sized none::

    eco: tap u_select/eco_tap5 from net17111 to _086398_, u_select/floor_value[0]$_SDFFCE_PN1P_/D 0.134 ns on the estimate
    eco: tap u_select/eco_tap16 from net17112 to net17114, u_select/floor_value[1]$_SDFFCE_PN1P_/D 0.170 ns on the estimate
    eco: tap u_select/eco_tap15 from net17171 to _085246_, u_select/floor_high$_DFF_P_/D 0.117 ns on the estimate

Its reroute of 9 nets ended with no router violation and no antenna.

=================================  ==========  ==========
extraction at slow                 D           D repaired
=================================  ==========  ==========
setup WNS (ns)                     -0.072      +0.010
worst patch endpoint (ns)          -0.072      +0.016
worst base endpoint (ns)           +0.010      +0.010
hold WNS at fast (ns)              +0.032      +0.032
cells added                        149         149
=================================  ==========  ==========

The worst endpoint is now a base one (``u_corr.read_word[16]``, +0.023 ns
at sign-off). The worst patch path still runs through a tap behind a base
chain that read above 0.03 ns on the estimate before routing
(``place17117`` and ``place17116`` ahead of ``eco_tap1``, into
``floor_value[2]``). Where the tap rule should look, above the target, is
left for a later run, and the thin margin is why. These figures come from
our own extraction of the repaired database. Sign-off of the repaired
change order runs in run 17, on the new base.

Range of the rule
-----------------

No structure holds the rule for ``t1`` of 65,536.0 and more within the frozen
set and the budget. The statistic unit sees the threshold only as its 16-bit
Q8.8 port, in the products ``thr * e`` and ``thr * D`` of its frozen
multiplier, so no floor above 255.996 reaches the compare. The other inputs
that ``u_select`` gives it (``max_value``, ``candidate_count``,
``candidates``, ``last_wins``) also form the reported statistics and noise,
so bending them changes the results. A test of its own in ``u_select`` would
need ``D`` (a 36-bit sum of the candidates' energies) and the product
``t1 * D`` against ``256 * q * e_w``, which is several hundred cells. The limit
stays an open item of the change order, as the specification states.

Not run or not checked
----------------------

- ``make eco`` under ``build/csd_eco``: the base's final database was run 14's
  while its synthesis was already run 15's, and the ECO needs both from one run.
- ``drc``, ``mutants``, ``lock``, ``record`` and ``faults`` of the change order's
  configuration on run 15. On run 16, ``drc``, ``rtl`` and ``mutants`` were
  not run on version D; a DRC of version B was started and had not finished
  when this record was written.
- Versions A to C were built by the stage as it stood at each try; D is the
  committed stage (``tap_reserve`` 11), built in a scratch folder and copied
  to ``build/csd_eco``.
- The mutants of the patched RTL. Coverage of all runs of the patched bench
  is 99.5% of lines and 99.1% of branches, and the goals (cells added and
  moved, burst, turnaround, die area) pass.
