Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets: utilization and aspect of the floorplan, each macro's master,
orientation, pin edge, position rules and 40 um channels, the 10 um halos, both
pin edges in the team's order (from ``flow/pins.tcl``), pin and routing layers,
an empty TopMetal2, supply pins on TopMetal1, full scan, eight chains traced
from scan_in to scan_out with one clock each (chain 7 on hclk) and no chain
ending on a synchronizer's first stage, and scan_en reaching every SCE pin.
It prints one line a check and ends with a count. It exits 1 on any failure.

To see it fail, the thresholds macro of a good placement was turned from MX to
R0 at the same lower-left corner, by a scratch openroad script on a copy of
the database::

    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM

The check then reported::

    check: u_thr.orientation FAILED (R0, planned MX)
    check: u_thr.pins FAILED (facing south)
    check: side_macros FAILED (field A macros on the west and east edges, ...)
    check: south_row FAILED (thresholds, correlation A and B along the south edge ...)
    check: halos FAILED (2149 cells within 10 um of a macro)
    floorplan: 49 passed, 5 failed

and exited with status 1. The same database before the change passed all 54
checks.

Two other faults were planted by hand in scratch copies. A macro's VDDARRAY!
pin cut from VDD stops the placement stage at its supply check::

    supply: u_corr_a.u_macro/VDDARRAY! has no supply net
    Error: ... supply: 1 supply pins are unconnected

and an SDC line naming a port that does not exist stops any stage when the
constraints are read::

    [WARNING STA-0366] port 'nosuch' not found.
    Error: ... constraints: 2 names in /tmp/bad.sdc match nothing

The stop on ``check_setup`` fired by itself on the first run at LANES = 1. It
found 32 unconstrained SCD pins (u_lane0.b_wdata), whose flops timing-driven
placement had sized up to sg13g2_sdfrbpq_2, so that the stitching, which then
took only sg13g2_sdfrbpq_1, had left them out of every chain::

    Warning: There are 32 unconstrained endpoints.
      u_lane0.b_wdata[0]$_DFF_P_/SCD
    Error: global_place.tcl, 28 global: check_setup found unconstrained or unclocked logic

The stitching now takes both sizes.
