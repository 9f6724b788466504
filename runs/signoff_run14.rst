Sign-off of flow run 14
=======================

``signoff run signoff/csd.toml -j 6`` ran in full on the routed, filled
database and GDS of flow run 14 after its timing ECO (``build/csd/9_final.*``,
flow of commit ``7cc84b0``, RTL of commit ``14d8a86``), in both modes
(``func`` and ``shift``) at the slow, typical and fast corners. The rows of
``signoff/pending`` at the time were those of the placement stage, so every
check that now passes also printed "nothing fails under the pending row",
which is the tool's request to remove that row. The pending list was then
rewritten from this run.

The tool's lines, check by check, in the order they finished (``drc`` had
not finished when this record was written; see below)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  bench        16 of 16 items passed, 58 s
    FAIL  structure    7 of 8 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 121 s
    FAIL  crossings    10 of 11 items passed, 192 s
    FAIL  equiv        6 of 7 items passed, 242 s
    FAIL  placement    3 of 4 items passed, 242 s
    OPEN  antenna      0 of 1 items passed, 333 s
    FAIL  parasitics   3 of 4 items passed, 360 s
    OPEN  electrical   13 of 19 items passed, 361 s
    OPEN  slack        35 of 36 items passed, 365 s
    FAIL  corners      12 of 13 items passed, 380 s
    FAIL  clocks       16 of 17 items passed, 693 s
    PASS  constrained  19 of 19 items passed, 694 s
    PASS  exceptions   3 of 3 items passed, 694 s
    PASS  sdc          23 of 23 items passed, 704 s
    FAIL  grid         7 of 8 items passed, 746 s
    FAIL  power        4 of 5 items passed, 828 s
    FAIL  routing      6 of 7 items passed, 943 s
    FAIL  macros       15 of 16 items passed, 1089 s
    FAIL  ir           2 of 3 items passed, 1414 s
    FAIL  gatesim      24 of 25 items passed, 1433 s
    OPEN  rtl          4 of 6 items passed, 1712 s
    FAIL  lvs          12 of 13 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 2004 s

Misses
------

- Setup, ``func`` at the slow corner: -0.365 ns on 21 of 14,861 endpoints
  (TNS -1.807 ns), from ``u_corr.pivot_length[0]`` into
  ``u_corr.operand_a[32]`` and the coefficient registers. Every other mode and
  corner meets setup, the shift mode with at least 3.98 ns.
- Hold meets everywhere. The worst slack is +0.042 ns at the fast corner and
  +0.155 ns at the slow corner, in both modes.
- Antennas: 12 nets over the ratio (worst 316 against 200 on Metal3). They
  are nets that the ECO routed again, and the ECO stage of run 14 had no
  antenna round. ``flow/eco.tcl`` has one now, which has not run.
- Slew: 23 pins over Liberty's limit at the slow corner. The SRAM data inputs
  behind hold buffers reach 1.276 ns against 0.595, and BIST pins held by
  one shared tie cell along a macro edge reach 0.860 ns against 0.476 at the
  typical corner.
- ``rtl``: 6 outputs and 372 of 7,091 register next states are not matched
  to the RTL. Synthesis left 31 registers without names and merged 25, so
  their cones are not paired. ``equiv`` (final netlist against the
  synthesized one) and ``gatesim`` (the bench on both netlists, from random
  starts) pass.
- ``drc``: the kit's decks run as separate KLayout jobs on a 100 MB GDS. After
  50 minutes the ``front``, ``wells``, ``extra1`` and ``extra2`` decks had
  finished with 0 markers, while ``extra0``, ``extra4``, ``extra5`` and
  ``back`` were still running and ``extra3`` had not started. An earlier run
  on the database before the ECO was stopped after 60 minutes. The DRC
  verdict of run 14 is therefore not known.

What passes
-----------

Lock, design, size, bench (16 runs), coverage (99.5% of lines, 99.1% of
branches), mutants, structure, crossings, equiv, gatesim, placement,
macros, grid, routing (0 router violations, no opens or shorts), parasitics,
corners, clocks, constrained, exceptions, sdc, power, LVS and static IR drop.
The drop is 0.13% on VDD and 0.19% on VSS with the 467 feed points of each
rail from ``signoff/csd_power.toml`` (TopMetal2 assumed at a 100 um pitch),
against 3%.

Own checks on the same database
-------------------------------

- ``make scan-shift``: all eight chains shift (999 to 1,000 flops on each clk
  chain, 103 on hclk, no inversion); 119 s.
- ``scripts/check_clocks.tcl`` with the final SPEF: every SRAM port leads its
  capture registers by 0.18 to 0.38 ns, u_select leaves carry at most 6 sinks,
  the stream port registers lie within 0.198 ns of their mean insertion
  (2.98 to 3.14 ns), and u_select keeps 1.887 ns of setup slack.
- ``make xcheck`` and ``make check-floorplan`` pass in CI.
- ``scripts/power_sources.tcl`` wrote the 467 feed points of each rail from
  ``4_pdn.odb`` and stopped with "has no net VDD" on ``3_floorplan.odb``,
  which has no grid yet.
