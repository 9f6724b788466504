Runs 29 to 31: diodes at the macro pins
=======================================

Release 1.2's GDS breaks the antenna rule on three nets into the SRAMs once
the metal and gates inside the macros are counted, although the sign-off
command's antenna check passed both revisions. Measured with the metal
summed over the layers and a driver or diode counted only from the metal
that joins it:

====================================  ============  ============  =====
pin                                   net           layer         ratio
====================================  ============  ============  =====
``u_res_f1_b.u_macro/B_ADDR[7]``      ``net16971``  Metal2        235
``u_corr_a.u_macro/B_ADDR[6]``        ``net20156``  Metal4        231
``u_res_f0_a.u_macro/B_CLK``          leaf clock    Metal3        222
====================================  ============  ============  =====

against the limit of 200, in both revisions. These figures were taken on
release 1.2's GDS with the stricter copy of the kit's deck described below.
Our own check on a rebuild of that GDS is in the section "Release 1.2's
GDS, rebuilt".

Cause
-----

``check_antennas`` knows of a macro only what its LEF states: the pin's gate
area and the stub of metal beside it. The SRAM LEFs state the metal inside
the macro as a partial area on one layer, which reaches 16.4 um2 on
0.20 um2 of gate at an address pin (41% of the limit) and 255 um2 on
1.43 um2 at a BIST enable (89%). The kit's own ``antenna.drc`` counts a
diode on every layer once it lies anywhere on the net, so a gate that only
a higher metal joins to its driver passes there too. The flow repaired only
what ``check_antennas`` reported, so a net into a macro could leave the
stage clean and still break the rule on silicon.

Fix
---

- ``flow/diodes.tcl`` places an ``sg13g2_antennanp`` beside every connected
  macro input (1,956) and beside every gate that a macro output drives
  (336), right after the clock tree and before global routing, so that the
  router joins each diode to its pin by the shortest wire. Each diode starts
  in the first row or site outside the 10 um halo, straight out from its
  pin, and the legalizer settles it.
- A repair that puts a cell in front of a macro input (the resizer's hold
  buffers, the ECO rounds' SRAM slew buffers) would leave the pin's diode on
  the old net. After every repair the diode is moved onto the pin's new
  net, and both nets lose their wires. Runs 29 and 31 moved none at
  global route and 18 in the second post-route round.
- The macro tie cells hold at most 4 pins instead of 8, so that a tie net
  with its diodes keeps Liberty's fanout of 8 (353 tie cells in run 29).
- ``make antenna-strict`` and ``make eco-antenna-strict`` run
  ``scripts/antenna_strict.py`` on each revision's GDS: it makes a run-time
  copy of the kit's deck in which a diode counts on a layer only where that
  layer and those below join it to the gate, runs it on the whole GDS with
  the macros' own layout, and fails on any gate over 220 and on any unread
  report. Gates between 200 and 220 are listed and stand, as the flow's
  notes for this kit allow. ``make antenna-strict-selftest`` (in ``make ci``
  and ``make own-checks``) runs it on three gates under 60 um2 of Metal2:
  one without a diode, one whose diode only a Metal3 bridge joins (which
  the kit's deck passes) and one with its diode on Metal1. It must flag the
  first two and only those, at a ratio of 300.8.
- ``signoff/pending`` carries the row ``macro_antennas`` with a ``tool:``
  reason, because the command's antenna check cannot see these faults.

Diode placement
---------------

The distance from each macro input's diode to its pin after global route,
in run 29 (center to center, along x plus along y; the halo alone is
10 um):

==========  =======
distance    diodes
==========  =======
10-15 um    403
15-20 um    716
20-25 um    601
25-30 um    162
30-35 um    41
35-40 um    29
40-50 um    4
==========  =======

Run 29
------

Run 29 is the flow of commit ``248d85a`` in the working checkout, from
synthesis to GDS on 8 threads. It stopped at the extraction after detailed
routing: a diode named after an escaped register name
(``u_thr.rdata[0]$_DFF_P_``) broke the SPEF that the extraction writes
(``STA-1670 ... syntax error``). Commit ``cebd240`` keeps only letters,
digits and underscores in diode names. Run 29 renamed its 336 such diodes in
``8_route.odb`` by a one-off script and went on from there, so its later
stages were not built from committed files alone. Run 30 built them so.

The base flow's stages, against release 1.2 (run 28), in setup WNS / TNS /
hold WNS (ns):

===============================  ====================  ====================
base stage                       release 1.2           run 29
===============================  ====================  ====================
placement                        -0.191 / -0.763 /     -0.257 / -1.243 /
                                 -0.200                -0.209
clock tree                       +0.041 / 0 / +0.069   +0.045 / 0 / +0.074
global route                     -0.143 / -5.782 /     -0.168 / -0.263 /
                                 +0.061                +0.051
detailed route, extracted        +0.103 / 0 / -0.009   +0.011 / 0 / +0.042
ECO round 1, extracted           +0.084 / 0 / +0.001   -0.496 / -4.991 /
                                                       +0.052
ECO round 2, extracted           +0.082 / 0 / +0.052   +0.102 / 0 / +0.052
final                            +0.082 / 0 / +0.052   +0.102 / 0 / +0.052
===============================  ====================  ====================

Global routing had no overflow, and detailed routing ended with no
violation. The placement differs from release 1.2's only by the tie cells
of 4 pins, since the diodes come after the tree. The first ECO round sized
121 ``u_select`` drivers for the change order's loads and routed 397 nets
again, after which ``u_res_f1_b.u_macro/A_MEN`` read -0.496 ns behind an
``sg13g2_inv_2`` and three ``sg13g2_buf_1``. The second round sized 18
cells on it and its neighbours and buffered 18 SRAM inputs whose slew at
slow was above 0.45 ns (4 to 9 in earlier runs), and each of those pins'
diodes moved to the buffer's net. The macro inputs carry the diode and its
wire, which is 10 to 50 um long, so more of them pass the 0.45 ns mark.
The third round found nothing to repair. The ``u_select`` registers keep
1.729 ns of setup.

Sign-off of run 29
~~~~~~~~~~~~~~~~~~

``make signoff`` ran in the working checkout on run 29's base GDS. Its
change-order synthesis stopped there (ORFS ran its two-target Yosys rule
twice at once, see below), so the change order was built by ``make eco``
alone and signed off by hand in two runs of the command: ``--only drc`` and
``--only`` with every other check.

==========================  ======================  ======================
figure                      base                    change order
==========================  ======================  ======================
checks passed               28 (drc still running   30 (drc still running
                            at the stop)            at the stop)
strict antenna check        PASS: 2 gates at 208.6  PASS: the same 2 gates
                            (stand), none over 220
setup WNS (func, slow)      +0.102 ns               +0.068 ns
hold WNS (func, fast)       +0.039 ns               +0.039 ns
power (window, typical)     42.39 mW (instance      42.41 mW
                            table)
cells added, removed,                               0, 0, 0, 0 (468 nets
resized, moved                                      routed again)
own checks                  views written; the      frozen, its self-test,
                            rest run after the      scan shift and views
                            command, not reached    passed
==========================  ======================  ======================

The two gates over 200 lie inside ``u_res_f1_b``, 39 um in from its pin
edge and in line with its ``B_CLK``, ``B_MEN`` and ``B_BIST_MEN`` pins. The
strict check lists them in both revisions:

::

    antenna: csd gate at (2018.24, 1286.29), Ant.b_Metal2 and 5 higher, ratio up to 208.6: stands (up to 220)
    antenna: csd gate at (2018.24, 1287.89), Ant.b_Metal2 and 5 higher, ratio up to 208.6: stands (up to 220)
    antenna: csd 2 gates over the limit of 200, 0 over 220 or unread: PASS

Hold at fast is +0.039 ns in both revisions (release 1.2: +0.050 ns), at
``u_loader.sh_cm_wdata_a[10]``. The cause was not looked into.

The change order's metal-only stage took 8 diodes of its set for 7 nets
over the ratio, and its hold at fast is that of the base. The change
order's worst setup path is the base's worst, ``u_stat.e_value[2]`` to
``u_stat.d_last[34]``, which its rerouted wires take to +0.068 ns (release
1.2: +0.017 ns on a base path of the same unit).

The change order's synthesis in ``make signoff`` failed with
``json.decoder.JSONDecodeError`` in ORFS's ``mem_dump.py``. Its log shows
every Yosys pass twice, interleaved. ORFS builds ``1_2_yosys.v`` and
``1_2_yosys.sdc`` from one rule with two independent targets, so with the
free job slot that ``-j5`` left, make ran the rule twice in one work
folder. Commit ``e0fb530`` calls ORFS with ``-j1``. ``make eco`` on its own
then passed. The fix was not run inside a whole ``make signoff``.

The picture of run 29's routed GDS is byte for byte run 31's,
``csd_route.png``. At this scale the diodes do not show.

Run 30
------

Run 30 was to be ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone.
Its first start, at ``248d85a``, was stopped when run 29 showed the naming
fault. The second, at ``cebd240``, was stopped during detailed routing to
give run 29's sign-off the cores, since both could not end within the
session. Run 30 therefore has no result.

Release 1.2's GDS, rebuilt
--------------------------

The base revision's GDS of commit ``1e748e3`` (release 1.2's flow and RTL;
the two commits after ``69297df`` change only documents) was rebuilt with
``make build/csd/9_final.gds`` in a fresh clone, on 8 threads, beside
run 31. ``scripts/antenna_strict.py`` of the current commit then checked
it, and failed it::

    antenna: csd-1e748e3 gate at (2029.46, 1298.92), Ant.b_Metal2 and 5 higher, ratio up to 234.7: FAIL
    antenna: csd-1e748e3 gate at (2029.46, 1300.95), Ant.b_Metal2 and 5 higher, ratio up to 234.7: FAIL
    antenna: csd-1e748e3 gate at (213.57, 709.16), Ant.b_Metal3 and 4 higher, ratio up to 220.6: FAIL
    antenna: csd-1e748e3 gate at (215.60, 709.16), Ant.b_Metal3 and 4 higher, ratio up to 220.6: FAIL
    antenna: csd-1e748e3 gate at (883.13, 98.44), Ant.b_Metal3 and 4 higher, ratio up to 229.6: FAIL
    antenna: csd-1e748e3 gate at (883.13, 100.46), Ant.b_Metal3 and 4 higher, ratio up to 229.6: FAIL
    antenna: csd-1e748e3 16 gates over the limit of 200, 6 over 220 or unread: FAIL

The six gates over 220 are three pairs, one pair in each of the three
macros of the table above: 234.7 on Metal2 in ``u_res_f1_b`` (table: 235
on Metal2), 229.6 on Metal3 in ``u_corr_a`` (table: 231 on Metal4) and
220.6 on Metal3 in ``u_res_f0_a`` (table: 222 on Metal3). The check reports
gate positions, not pins; the pins were not traced from them, and the
differences of up to 1.4 and the one layer that differs were not looked
into. Ten more gates lie from 200.4 to 213.6 and stand: eight inside
``u_res_f1_b``, ``u_res_f0_a`` and ``u_res_f1_a``, and a pair at 200.4 in
the standard cells just above ``u_corr_b``. The sign-off
command's ``antenna`` check, run alone (``--only antenna``) on the same
database, passed it, so the pending row ``macro_antennas`` keeps its
``tool:`` reason.

Run 31
------

Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``ac436d2``, built from committed files alone; it is release 1.3
(``release_1.3.rst``). Every stage gave run 29's figures, and its final DEF
of each revision differs from run 29's only in the names of the 336 diodes
that run 29 renamed by script. Both sign-offs passed, DRC included (base
9,404 s, change order 9,596 s), and the strict antenna check passed both
GDS with the same two gates at 208.6. The own checks of both revisions
passed. The ``-j1`` fix of ``e0fb530`` held: the change order's synthesis
ran inside ``make signoff`` and the change order was built and signed off
there, and ``make signoff`` ended with exit status 0.

Not run
-------

- The pins behind the gates that the strict check reports, in release
  1.2's rebuilt GDS: the check gives positions, and they were matched to
  macros, not to pins.
