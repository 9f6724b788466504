Flow runs through placement
===========================

Each row is one run of our flow. Slacks are at placement with ideal clocks:
setup at slow, hold at fast. Overflow and DRC belong to routing and are not
reached yet. Records of the runs that changed the flow are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cell area (um2)
     - Record
   * - 1
     - stand-in top
     - placement
     - -2.104
     - -98.40
     - -0.055
     - 201,121
     - capture flops free, read -0.635 (``sram_capture.rst``)
   * - 2
     - stand-in top
     - placement
     - -2.669
     - -127.45
     - -0.103
     - 197,842
     - capture flops held, read +0.650
   * - 3
     - LANES = 2
     - detailed placement failed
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
     - 1,284,432
     - ideal clock slew (``ideal_clock_slew.rst``)
   * - 5
     - LANES = 2
     - repair stopped by hand
     - -0.477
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
     - halo blockages (``halo_blockages.rst``)
   * - 7
     - LANES = 2
     - placement
     - -7.436
     - -15.228
     - -0.194
     - 1,328,511
     - scan_en unbuffered (``scan_enable_tree.rst``)
   * - 8
     - LANES = 2
     - placement
     - -0.247
     - -3.539
     - -0.217
     - 1,342,190
     - turned macros' reads -0.233
   * - 9
     - LANES = 2
     - placement
     - -0.247
     - -0.278
     - -0.217
     - 1,341,680
     - read-enable gates moved onto their flops
   * - 10
     - LANES = 1
     - global placement failed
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
     - 1,125,247
     - ``first_placement.rst``
