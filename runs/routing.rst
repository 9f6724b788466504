Routing and the timing ECO (flow run 14)
========================================

Run 14 is the first to reach GDS. It was built from the RTL of commit
``4e88445`` with the flow of commit ``2491951``, and routed with the stages
``flow/global_route.tcl``, ``flow/detail_route.tcl``, ``flow/extract.tcl``,
``flow/eco.tcl`` and ``flow/final.tcl``.

Global route
------------

Global routing reserved 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5, and finished without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          235274        121136           51.49%             0 /  0 /  0
    Metal3          412532        233486           56.60%             0 /  0 /  0
    Metal4          580538        101668           17.51%             0 /  0 /  0
    Metal5          724007        134177           18.53%             0 /  0 /  0

With global-route parasitics setup read -0.605 ns (TNS -84.0 ns) before
repair and -0.541 ns (TNS -61.8 ns) after it, against +0.028 ns after the
tree with placement parasitics. Repair at this stage may not buffer, because
of the buffer chains recorded in ``clock_tree.rst``, and could not close the
gap. We went on to detailed routing because the estimate is known to read
about 0.6 ns worse than the extracted layout. Antenna repair put in 126
diodes before detailed routing.

Detailed route
--------------

The router reached 0 violations in its third pass. Two further rounds of
antenna repair found 14 and then 1 net, put in 19 diodes, and routed again to
0 violations and 0 antenna nets. Wire length is 4.32 m with 515,410 vias
(Metal2 0.93 m, Metal3 1.67 m, Metal4 0.74 m, Metal5 0.98 m, nothing above).
Detailed routing took 36 minutes on 8 threads, most of it in the antenna
rounds, each of which routes the whole block again.

Extraction and ECO
------------------

Extracted with the platform's nominal rules, the routed block read setup
-0.188 ns and hold -0.064 ns (fast) and -0.143 ns (slow). The sign-off command
read the same database at -0.416 ns setup and -0.093 ns hold, because it
extracts the slow corner with its maximum RC and the fast corner with its
minimum. ``flow/extract.tcl`` now scales the nominal extraction by 1.11 and
0.89 for the two corners and then reads -0.402 ns and -0.097 ns, within
25 ps of sign-off.

``flow/eco.tcl`` repairs on those parasitics with every unchanged cell held in
place, and routes again only the nets of new, resized or moved cells:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - extracted, max and min RC
     - -0.402
     - -0.097
   * - setup repair without buffering, 12 cells sized up
     - -0.130
     -
   * - hold repair, 139 buffers
     -
     - +0.050

The two endpoints left run from ``u_corr.pivot_length[0]`` into
``u_corr.operand_a[32]`` and the coefficient registers. Their capture clock
comes through the coefficient clock gates and arrives 0.48 ns before the launch
clock, which the logic cannot make up.
