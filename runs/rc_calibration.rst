Wire estimates calibrated against extraction
============================================

Repair at global route chased misses that extraction did not confirm. We
measured how far each of the flow's parasitic estimates is from extraction on
the same netlist, and scaled the platform's wire values to close the gap.

Method
------

``scripts/rc_correlation.tcl`` writes the setup slack at the slow corner of
the 2,000 worst endpoints (one path each) of one database under one kind of
parasitics. We ran it on run 14's ``7_grt.odb`` with the placement estimate
and the global-route estimate, and on run 14's ``8_route.odb`` with its
extraction at sign-off's maximum RC (``8_route_slow.spef``). Detailed routing
adds only antenna diodes and fill, so the endpoints are the same. The
difference is the estimate's slack minus the extracted slack on the endpoints
that both lists hold (about 2,600). A negative difference is pessimism.

Only the capacitance mattered at global route: scaling the layer resistance
by 0.8 moved the mean by 2 ps. Placement uses one wire value for all layers,
and its worst paths are long wires, so there the resistance counts.

Results
-------

=====================  ===================  ==========  ========  ==============  ===========
estimate               wire values          mean diff   median    200 worst ext.  WNS
=====================  ===================  ==========  ========  ==============  ===========
global route           platform             -0.227      -0.172    -0.194          -0.541
global route           C x 0.8, R x 0.8     +0.111      +0.017    +0.259          -0.129
global route           C x 0.8              +0.107      +0.013    +0.256          -0.129
global route           R x 0.8              -0.225      -0.173    -0.192          -0.546
global route           C x 0.85, R x 0.9    +0.027      -0.015    +0.146          -0.233
global route (chosen)  C x 0.9              -0.059      -0.037    +0.032          -0.336
placement              platform             -0.039      -0.015    +0.112          -0.037
placement              R x 1.3              -0.079      -0.032    +0.067          -0.062
placement (chosen)     R x 1.2, C x 1.05    -0.142      -0.085    -0.018          -0.139
=====================  ===================  ==========  ========  ==============  ===========

All figures are in ns, from run 14's databases (commit ``1bf93a8``). The column
"200 worst ext." is the mean difference on the 200 endpoints that are worst
after extraction, and the extracted WNS is -0.402.

We chose the values that are right on the worst endpoints, since those decide
what repair does and whether detailed routing may start. Global routing with
the platform's capacitance read 0.17 ns too low on a typical endpoint and
0.14 ns too low at the worst one. With 0.9 times the capacitance it reads
within 40 ps on both. Placement read the worst paths 0.11 ns too high, and
with 1.2 times the resistance and 1.05 times the capacitance it reads them
within 20 ps, at the cost of 85 ps of pessimism on a typical endpoint.

``flow/setup.tcl`` sets the chosen values (``set_estimate_rc``) in every
stage after the platform's file, whose via values stay.

Not checked
-----------

- The hold side and the fast corner were not correlated.
- The figures come from one run. Run 15 is the first run with the new values;
  its record compares them again.
