Run 31: release 1.3
===================

Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``ac436d2`` with an empty build folder and an empty home folder, run once
from start to end without a stop or a change, and it ended with exit
status 0 after 5 hours 32 minutes (17:17 to 22:50). It built both revisions to
GDS, the change order as a metal-only revision on the base's spare cells,
ran the sign-off command on ``signoff/csd.toml`` and
``signoff/csd_eco.toml``, the strict antenna check on both GDS, our own
checks, the hand-off views of both and the comparison of each SPEF view
with sign-off's parasitics. The base flow took 1 hour 58 minutes to GDS on
8 threads (17:17 to 19:15) and the change order 44 minutes on 4 (to 20:01),
with release 1.2's flow being rebuilt on 8 more threads beside it (run 32).
The tables of this record were printed by ``scripts/release_table.py`` from
the two ``report.json`` files of the run; the rest is quoted from the run's
log.

Release 1.3 is release 1.2 with an antenna diode beside every SRAM input
and every gate that an SRAM output drives (``macro_antennas.rst``), so that
no net into or out of a macro breaks the antenna rule once the metal and
gates inside the macros are counted. The flow is run 29's: every stage gave
run 29's figures, and run 31's final DEF of each revision differs from run
29's only in the names of the 336 diodes at gates that a macro drives, which
run 29 renamed by script. The routed picture drawn from run 31's GDS is
byte for byte run 29's.

Verdicts
--------

=======  =======  =============
level    verdict  failed checks
=======  =======  =============
csd      PASS     none
csd_eco  PASS     none
=======  =======  =============

Neither configuration was run with ``--release``, because the pending row
``dominance_range`` stays open. The pending row ``macro_antennas`` keeps its
``tool:`` reason (the command's ``antenna`` check passed both revisions,
and release 1.2's rebuilt GDS too). The lock check reads the locked limits
outside the repository, which the clone has not, so it is N/A in the clone;
it was run on its own in the working repository at the same commit
(``--only lock``), and passed.

Timing by mode and corner
-------------------------

Worst slack of each mode and corner, in ns, at maximum RC for setup and at
each corner's RC for hold:

=====  ===============  ==============  ==================  =============  =================
mode   corner           csd setup (ns)  csd_eco setup (ns)  csd hold (ns)  csd_eco hold (ns)
=====  ===============  ==============  ==================  =============  =================
func   slow_1p08V_125C  +0.102          +0.068              +0.171         +0.171
func   typ_1p20V_25C    +1.854          +1.854              +0.088         +0.088
func   fast_1p32V_m40C  +2.266          +2.266              +0.039         +0.039
shift  slow_1p08V_125C  +3.705          +3.705              +0.171         +0.171
shift  typ_1p20V_25C    +5.352          +5.352              +0.088         +0.088
shift  fast_1p32V_m40C  +6.311          +6.311              +0.039         +0.039
=====  ===============  ==============  ==================  =============  =================

The worst paths of the base revision::

    setup/func/slow_1p08V_125C  0.1017 ns  u_stat.e_value[2] to u_stat.d_last[34]
    hold/func/fast_1p32V_m40C   0.0388 ns  cm_data[10] to u_loader.sh_cm_wdata_a[10]
    hold/func/typ_1p20V_25C     0.0882 ns  cm_data[10] to u_loader.sh_cm_wdata_a[10]
    hold/func/slow_1p08V_125C   0.1708 ns  cm_data[17] to u_loader.sh_cm_wdata_a[17]

The change order's worst setup path is the same base path, which its
rerouted wires take to +0.068 ns (release 1.2: +0.017 ns). On the fast hold
path the data takes 0.111 ns from the port through one ``buf_8``, and the
capture register's clock arrives 0.118 ns after that of the port budget's
reference register (``u_lane0.pivot_word[6]``). Release 1.2's worst hold
path was ``cm_data[48]`` to ``u_loader.sh_cm_wdata_b[16]`` at +0.050 ns;
the two were not compared further.

Clock tree (sign-off, slow): clock slew 109.0 ps (release 1.2: 113.9),
port register skew 0.230 ns (0.242), clock skew 0.374 ns (0.410), mean
arrival at the registers 2.598 ns (2.713).

Power
-----

The sign-off command's ``power`` check, at the typical corner in ``func``
mode on the window from 45,000 to 359,000 ns, against the locked goal of at
most 52.0 mW: 42.39 mW in the base (clock 10.14, sequential 15.82,
combinational 12.94, macros 3.49) and 42.41 mW in the change order, against
release 1.2's 42.62 and 42.63 mW. ``workload_ns`` is 314,000 in both.

Layout checks and the change order's budget
-------------------------------------------

=============  =============================================================================  =============================================================================
check          csd                                                                            csd_eco
=============  =============================================================================  =============================================================================
drc            pass, 0 markers                                                                pass, 0 markers
lvs            pass, compared 464339 instances, 76919 nets and 312 ports                      pass, compared 464339 instances, 76911 nets and 312 ports
IR drop VDD    0.10908 % (at most 3), 1.31 mV at clkbuf_leaf_242_clk_regs (1164.46, 490.908)  0.10933 % (at most 3), 1.31 mV at clkbuf_leaf_242_clk_regs (1164.46, 490.908)
IR drop VSS    0.13475 % (at most 3), 1.62 mV at clkbuf_0_clk_regs (1184.6, 850.802)          0.13533 % (at most 3), 1.62 mV at clkbuf_0_clk_regs (1184.6, 850.802)
cells_added    n/a                                                                            0
cells_removed  n/a                                                                            0
cells_resized  n/a                                                                            0
cells_moved    n/a                                                                            0
=============  =============================================================================  =============================================================================

DRC ran every deck of the kit and took 9,404 s on the base revision and
9,596 s on the change order, side by side with each other and, for the
base, with run 32's flow (release 1.2: 6,724 and 7,175 s). The cell area is
1,136,858 um2 (release 1.2: 1,125,324), 58.0% of the core with the diodes.
The change order routed 468 nets again (release 1.2: 510).

Antennas with the macros counted
--------------------------------

``make antenna-strict`` and ``make eco-antenna-strict`` ran
``scripts/antenna_strict.py`` on each revision's GDS::

    antenna: csd gate at (2018.24, 1286.29), Ant.b_Metal2 and 5 higher, ratio up to 208.6: stands (up to 220)
    antenna: csd gate at (2018.24, 1287.89), Ant.b_Metal2 and 5 higher, ratio up to 208.6: stands (up to 220)
    antenna: csd 2 gates over the limit of 200, 0 over 220 or unread: PASS
    antenna: csd_eco gate at (2018.24, 1286.29), Ant.b_Metal2 and 5 higher, ratio up to 208.6: stands (up to 220)
    antenna: csd_eco gate at (2018.24, 1287.89), Ant.b_Metal2 and 5 higher, ratio up to 208.6: stands (up to 220)
    antenna: csd_eco 2 gates over the limit of 200, 0 over 220 or unread: PASS

and its self-test, in ``make own-checks``, flagged the two planted gates it
must flag and passed the third. The two gates at 208.6 lie inside
``u_res_f1_b``, in line with its ``B_CLK``, ``B_MEN`` and ``B_BIST_MEN``
pins, and stand under the allowance of 220. Release 1.2's GDS, rebuilt
from ``1e748e3`` in run 32, fails the same check with six gates from 220.6
to 234.7 (``macro_antennas.rst``).

The flow placed 1,956 diodes at macro inputs and 336 at gates that a macro
drives, the farthest 39.3 um from its pin, with no tie net over 8 loads.
The second post-route round buffered 18 SRAM inputs whose slew at slow was
above 0.45 ns and moved each pin's diode onto the buffer's net.

Own checks
----------

The base revision's own checks passed: the X-check (``XCHECK PASS``), the
floorplan check, the clock tree check (clock nets of at most 8 sinks, every
SRAM port ahead of its capture registers), the scan shift through 8 chains
of 7,237 flops, the spare check, and the self-tests of the clock, spare and
strict antenna checks. The change order's own checks passed::

    frozen: connections outside u_select and the spares          PASS (235573 pins held, 0 changed)
    frozen: clock nets at most 8 sinks                           PASS (largest 8, clknet_leaf_4_clk_regs)
    frozen: general spare clusters untouched                     PASS (1188 cells and ties, 0 touched)
    frozen: PASS

with 76 cells of the copy set used (6 of them diodes) and 29 left, 61 of
the select set used and 33 left, and all 40 taps used. Its self-test failed
as it must on a planted connection change, and the scan shift of its
netlist and its views passed. Each revision's SPEF views matched sign-off's
file of the same corner in all six comparisons (``spef: PASS``).

What stays open
---------------

- ``dominance_range`` in ``signoff/pending``, as in releases 1.0 to 1.2, so
  ``signoff run --release`` was not run on either configuration.
- ``macro_antennas`` in ``signoff/pending`` (``tool:``): the command's
  ``antenna`` check sees of a macro only its LEF, and ``make
  antenna-strict`` stands in. Two gates inside ``u_res_f1_b`` read 208.6 and
  stand under the allowance of 220.
- The lock check ran apart from the clone, as above.
- The views script's own timing session, whose constraints have no driving
  cell, read a hold WNS of -0.001 ns inside the base block at fast. This is
  a printed figure, not one of the views' checks, and the path was not
  traced; sign-off reads +0.039 ns there.
- The change order's worst path is a base path of the statistic unit at
  +0.068 ns, below the 0.15 ns that review item P2 asks for on paths that
  the change's nets pass.
- ``make prove-lane`` and ``make prove-power`` need a full clone and were
  not run for this release; the RTL is release 1.2's.
