Flow runs
=========

Each row is one run of our flow. Slacks are setup at the slow corner and hold
at the fast corner, at the last stage reached: ideal clocks at placement,
placement parasitics after the clock tree, global-route parasitics at global
route and extracted parasitics after detailed routing. Overflow is the global
router's and DRC the detailed router's count. Records of the runs that changed
the flow are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - stand-in top
     - placement
     - -2.104
     - -98.40
     - -0.055
     -
     -
     - 201,121
     - capture flops free, read -0.635 (``sram_capture.rst``)
   * - 2
     - stand-in top
     - placement
     - -2.669
     - -127.45
     - -0.103
     -
     -
     - 197,842
     - capture flops held, read +0.650
   * - 3
     - LANES = 2
     - detailed placement failed
     -
     -
     -
     -
     -
     -
     - two capture flops outside any row (DPL-0004), 15 min of synthesis
       (``synthesis_time.rst``)
   * - 4
     - LANES = 2
     - placement
     - -14.194
     - -8,788.9
     - -0.194
     -
     -
     - 1,284,432
     - ideal clock slew (``ideal_clock_slew.rst``)
   * - 5
     - LANES = 2
     - repair stopped by hand
     - -0.477
     -
     -
     -
     -
     -
     - full TNS repair ran past 10 minutes
   * - 6
     - LANES = 2
     - global placement failed
     -
     -
     -
     -
     -
     -
     - halo blockages (``halo_blockages.rst``)
   * - 7
     - LANES = 2
     - placement
     - -7.436
     - -15.228
     - -0.194
     -
     -
     - 1,328,511
     - scan_en unbuffered (``scan_enable_tree.rst``)
   * - 8
     - LANES = 2
     - placement
     - -0.247
     - -3.539
     - -0.217
     -
     -
     - 1,342,190
     - turned macros' reads -0.233
   * - 9
     - LANES = 2
     - placement
     - -0.247
     - -0.278
     - -0.217
     -
     -
     - 1,341,680
     - read-enable gates moved onto their flops
   * - 10
     - LANES = 1
     - global placement failed
     -
     -
     -
     -
     -
     -
     - check_setup: 32 flops left out of the chains (``floorplan_check.rst``)
   * - 11
     - LANES = 1
     - placement
     - -0.216
     - -0.359
     - -0.247
     -
     -
     - 1,125,247
     - ``first_placement.rst``
   * - 12
     - LANES = 1, loader clock gates
     - clock tree
     - -0.372
     - -13.016
     - +0.067
     -
     -
     -
     - SRAM clocks 0.7 ns late, pivot read chain (``clock_tree.rst``)
   * - 13
     - pivot read balanced, ties shared
     - global route, stopped
     - -0.611
     - -99.684
     - -0.089
     - 0
     -
     -
     - tree +0.028 after buffer chains removed; stopped for port buffers
   * - 14
     - port buffers, u_select leaves
     - GDS after the timing ECO
     - -0.365
     - -1.807
     - +0.042
     - 0
     - 0
     -
     - ``routing.rst``, ``signoff_run14.rst`` (sign-off figures)
   * - 15
     - balanced gated branches, RTL change of the coefficient saturation,
       calibrated estimates, located ties, ECO rounds on the extraction
     - GDS after two ECO rounds
     - -0.0007
     - -0.0007
     - +0.035
     - 0
     - 0
     -
     - ``closure_run15.rst``, ``rc_calibration.rst`` (sign-off figures)
   * - 16
     - run 15's flow rebuilt from an empty build folder, ECO in three
       rounds with a sizing rule, one net routed again for a DRC marker
     - GDS after three ECO rounds
     - +0.023
     - 0
     - +0.041
     - 0
     - 0
     - 1,184,930
     - ``closure_run16.rst`` (sign-off figures)
   * - 17
     - ROMs and arrays mapped before ``memory_dff``, no FSM extraction;
       ``make signoff`` of both revisions from an empty build folder
     - GDS after two ECO rounds (the third had nothing to repair)
     - +0.022
     - 0
     - +0.039
     - 0
     - 0
     - 1,161,252
     - ``signoff_run17.rst`` (sign-off figures)
   * - 18
     - release 1.0: ``make signoff`` of both revisions at commit ``d964e9e``
       from an empty build folder, without a stop
     - GDS after two ECO rounds (the third had nothing to repair)
     - +0.022
     - 0
     - +0.039
     - 0
     - 0
     - 1,161,252
     - ``release_1.0.rst`` (sign-off figures)
   * - 19
     - spare cells in the base (51 general clusters, the change order's
       set and taps) on the flow of run 18
     - GDS after two ECO rounds (the third had nothing to repair)
     - +0.094
     - 0
     - +0.051
     - 0
     - 0
     - 1,188,200
     - ``spares.rst`` (sign-off figures without the bench and DRC)
   * - 20
     - spare cells with 66 general clusters; the closure fix (Metal5
       estimate, clock values for the gate balance, repair margin at global
       route); change order as a metal-only revision on its final database
     - GDS of both revisions after two ECO rounds (the third had nothing to
       repair)
     - +0.059
     - 0
     - +0.025
     - 0
     - 0
     - 1,183,402
     - ``closure_run20.rst``, ``eco_metal.rst`` (sign-off figures without the
       bench and DRC)
   * - 21
     - run 20 with the taps on the earliest net of each value and the diodes
       spread through the clusters; change order as a metal-only revision
     - GDS of both revisions after two ECO rounds (the third had nothing to
       repair), taken on after detailed routing in a second session
     - +0.091
     - 0
     - +0.042
     - 0
     - 0
     - 1,184,736
     - ``closure_run20.rst``, ``eco_metal.rst``
   * - 22
     - run 21 from an empty build folder (``make signoff`` at commit
       ``d0c7f04``)
     - GDS and sign-off of both revisions; csd PASS, csd_eco FAIL on a stale
       pending row only
     - +0.091
     - 0
     - +0.049
     - 0
     - 0
     - 1,184,736
     - ``signoff_run22.rst`` (sign-off figures)
   * - 23
     - run 22 from an empty build folder (``make signoff`` at commit
       ``4676fb8``): release 1.1
     - GDS and sign-off of both revisions; SIGNOFF PASS csd and csd_eco
     - +0.091
     - 0
     - +0.049
     - 0
     - 0
     - 1,184,736
     - ``release_1.1.rst`` (sign-off figures)
   * - 24
     - release 1.1's placement with the power clock tree (commit
       ``a168870``), from the clock tree on
     - final database; sign-off power 51.39 mW on the traffic window
     - +0.023
     - 0
     - +0.054
     - 0
     - 0
     - 1,972,106 (design area)
     - ``power_run24.rst``
   * - 25
     - power recovery: write queue as a ring, held operands, 32 new clock
       gates, power clock tree (commit ``835d6bf``); metal-only change order
     - GDS of both revisions; base sign-off passed 27 checks, DRC among
       them, failing only on a stale pending row and release 1.1's recorded
       figures, 42.61 mW; change order missed setup by 0.040 ns
     - +0.101
     - 0
     - +0.050
     - 0
     - 0
     -
     - ``power_run24.rst``
   * - 26
     - run 25's routed database through the ECO rounds again with
       ``u_select`` drivers sized for slew; metal-only change order
     - GDS of both revisions; base 42.62 mW; change order's compare
       +0.923 ns, block +0.017 ns, one net over the antenna ratio
     - +0.083
     - 0
     - +0.050
     - 0
     - 0
     -
     - ``power_run24.rst``
   * - 27
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
       of commit ``a461a16`` (run 26's flow, metal-only antenna repair by
       island)
     - GDS, sign-off and own checks of both revisions; SIGNOFF PASS on both,
       42.62 mW; one own-check item failed on a fault of the check (fixed
       after the run)
     - +0.083
     - 0
     - +0.050
     - 0
     - 0
     - 1,125,324
     - ``release_1.2.rst``
   * - 28
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
       of commit ``69297df`` (run 27's build inputs, change-order check
       fixed)
     - GDS, sign-off and own checks of both revisions; SIGNOFF PASS on both,
       42.62 mW, own checks passed, exit status 0; databases equal to run 27's
     - +0.083
     - 0
     - +0.050
     - 0
     - 0
     - 1,125,324
     - ``release_1.2.rst``
   * - 29
     - diodes beside every SRAM input and every gate that an SRAM drives,
       macro ties of 4 pins (commit ``248d85a``, diode names renamed by
       script after detailed routing); change order by ``make eco``
     - GDS of both revisions; strict antenna check passed on both (2 gates
       at 208.6); sign-off passed every check but DRC, which was still
       running at the stop
     - +0.102
     - 0
     - +0.039
     - 0
     - 0
     - 1,136,858
     - ``macro_antennas.rst``
   * - 30
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
       ``cebd240``
     - stopped during detailed routing, to free the cores for run 29
     -
     -
     -
     - 0
     -
     -
     - ``macro_antennas.rst``
   * - 31
     - release 1.3: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
       of ``ac436d2`` (the flow of run 29 from committed files)
     - GDS of both revisions; SIGNOFF PASS on both, DRC included; strict
       antenna check passed on both (2 gates at 208.6)
     - +0.102
     - 0
     - +0.039
     - 0
     - 0
     - 1,136,858
     - ``release_1.3.rst``
   * - 32
     - release 1.2's flow (``1e748e3``), base revision rebuilt to GDS
       beside run 31, then the strict antenna check of ``ac436d2``
     - GDS; strict antenna check failed: 6 gates at 220.6 to 234.7 in
       ``u_res_f1_b``, ``u_corr_a`` and ``u_res_f0_a``
     -
     -
     -
     -
     -
     -
     - ``macro_antennas.rst``
