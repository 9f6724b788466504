Placement of the full design
============================

The flow ran from the RTL to a legal placement on the RTL at LANES = 1, with
scan flops, clock gates, the 5% derates and the clock uncertainty of the
functional SDC, at the slow corner with ideal clocks of 0.15 ns transition
(see ``ideal_clock_slew.rst``). The placement stage repairs design rules and
only the worst setup path (``repair_timing -repair_tns 0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 1
     - LANES = 2 (earlier RTL)
   * - Flops (all scan)
     - 7,099
     - 8,089
   * - Cells after scan and ties, before placement
     - 68,338 (8,163 ties)
     - 83,717 (9,147 ties)
   * - Cell area at the floorplan
     - 1,020,043 um2
     - 1,224,426 um2
   * - Core (53% with 840,443 um2 of macros)
     - 2,369.9 x 1,481.2 um
     - 2,496.7 x 1,560.4 um
   * - Cells after placement
     - 80,699
     - 97,573
   * - Cell area after placement
     - 1,125,247 um2
     - 1,341,680 um2
   * - Setup WNS / TNS at slow
     - -0.216 / -0.359 ns
     - -0.247 / -0.278 ns
   * - Hold WNS at fast, before the tree
     - -0.247 ns
     - -0.217 ns
   * - Worst SRAM read (DOUT to capture)
     - +0.185 ns (u_res_f1_a A)
     - +0.191 ns (u_res_f1_a B)
   * - Worst path into u_select
     - +2.191 ns
     - +1.681 ns
   * - Floorplan check
     - 54 passed
     - 54 passed

Both results lie within the goal of -0.41 ns at placement.

.. image:: csd_place.png

The picture (``make place-image``, drawn by ``scripts/layout_image.py`` from the
placed DEF) shows the cell outlines at LANES = 1 with the u_select fence in
orange. Areas without standard cells show dark: the seven macros with their
halos and channels. The plan's
estimate was 31,000 cells and 4,800 flops. The design holds about twice that,
and the core is 2,370 um wide instead of 2,080.

Long paths
----------

The worst paths come from the RTL, each a long chain of gates in one cycle:

- LANES = 1: ``u_lane0.word_select`` to ``u_lane0.pivot_word[9]``, 29 cells.
  The 44-word pivot register file is read through a chain of AOI and NAND
  gates (-0.216 ns).
- LANES = 2: ``u_corr.pivot_mantissa`` to ``u_corr.scaled_im[31]``, 33 cells,
  the product ``column_im * pivot_mantissa`` in one cycle (-0.247 ns).

The accept decision (``u_stat.e_value`` to ``u_select/max_value``, 20 cells)
has +2.41 ns, above the 0.5 ns that the change order needs. The worst u_select
endpoint is ``u_select/idle`` from the res_ready port (+2.19 ns).

Not checked
-----------

Clocks are ideal, so the skew between an SRAM's clock pin and its capture
flops, which the read budget leaves to the tree, is not in these figures.
Hold is not repaired before the tree. The shift mode was timed once on the
placed design (LANES = 1) with its own SDC: ``check_setup`` was clean, setup
slack +3.93 ns and hold -0.22 ns at fast, with ideal clocks.
