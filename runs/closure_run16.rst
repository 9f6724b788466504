Run 16: the timing ECO closes setup
===================================

Run 16 is the whole flow again, from an empty build folder on a new machine,
with the flow of commit ``85f3290`` up to detailed routing and the ECO stage
of this record's commit. Every stage up to detailed routing repeated run 15
exactly (global route -0.255 ns, detailed route -0.226 ns extracted, the same
cells), so what differs is the timing ECO. It now runs in three rounds and
ends with setup met at sign-off.

The first round
---------------

Run 15's round 1 had been built by an earlier version of the stage. Its
successor, with one placement estimate of every net ahead of ``read_spef``
(which the rule rounds need), stopped in ``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

We tried the parasitics source in four orders on ``8_route.odb``. Every order
with the estimate ahead of ``read_spef`` stops the same way. Without it:

- With no source, the resizer saw its new nets without wire. Round 1 read
  -0.001 ns at its end and -0.780 ns after its own extraction, from
  ``fanout30076`` (``sg13g2_buf_1``) on 0.313 pF at 1.97 ns of slew, the
  same cell that run 15's first try had left.
- With the placement source, ``repair_design`` estimates every net that it
  visits, which is every driver, and the design read -0.652 ns where the
  extraction reads -0.226 ns.

Round 1 now sets the placement source and reads the extraction again after
each ``repair_design`` sweep, so that only new nets and the nets on repaired
paths carry an estimate. It read -0.142 ns at its end and -0.522 ns after its
extraction, with hold at -0.096 ns (fast)::

     3    0.026    0.183    0.443    3.611 ^ u_lane0.coef_held[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     2    0.078    0.084    0.218    3.829 ^ place25271/X (sg13g2_buf_8)
     8    0.094    0.597    0.543    4.372 ^ fanout30085/X (sg13g2_buf_1)
    ...
                                    -0.522   slack (VIOLATED)

``repair_design`` splits a fanout with the smallest buffer, and its repair of
setup, which ran on estimates, did not see that ``fanout30085`` is too weak
for its routed net.

The rule rounds
---------------

The rounds after the first one place cells by rule, each measured on the
extraction. They gained a sizing rule: a cell on a path below the round's
target whose output slew is above 0.25 ns takes the next drive strength that
the library has, and keeps it only if the endpoint gains and hold at its
output keeps 0.02 ns. The wire keeps its extraction, so the gain is measured
as it will be after routing. The skew, hold and SRAM slew rules follow as in
run 15. Round 2 then read::

    eco: size fanout30085 sg13g2_buf_1 to sg13g2_buf_2, u_lane0.prod_rr[30]$_DFF_P_/D from -0.522 to -0.236 ns
    eco: size fanout30086 sg13g2_buf_1 to sg13g2_buf_2, u_corr.prod_ir[33]$_DFF_P_/D from -0.424 to -0.052 ns
    eco: size place26188 sg13g2_buf_1 to sg13g2_buf_2, u_corr.prod_ir[33]$_DFF_P_/D from -0.052 to 0.063 ns
    eco: size place15589 sg13g2_buf_4 to sg13g2_buf_8, u_corr.g_coefficient[3].word[4]$_DFF_P_/D from -0.038 to 0.120 ns
    eco: size place15588 sg13g2_buf_1 to sg13g2_buf_2, u_corr.g_coefficient[3].word[4]$_DFF_P_/D from 0.120 to 0.233 ns
    eco: 5 cells sized up
    eco: 19 skew buffers
    eco: 2 hold cells
    eco: 4 SRAM inputs buffered

Without the sizing rule the same round had placed 71 skew buffers and read
-0.156 ns after its extraction. With it, round 2 read -0.004 ns on one
endpoint. Round 3 aims at +0.02 ns rather than zero, because a round's own
reroute moves neighbouring endpoints (run 15's last endpoint went from
+0.039 to -0.0007 ns in its last round). It sized two more buffers and placed
nothing else.

Run 15's trial of a 0.02 ns target had read -3.61 ns after its skew step.
The same kind of reading came back here: round 2 without the sizing rule
printed -7.161 ns after its rules, and round 3 printed -3.850 ns after two
sizings, where their extractions read -0.156 and (at sign-off) +0.023 ns.
The same edits read -0.185 ns when the worst slack was also read after each
one, on four threads, and two sizings of round 3 read +0.023 ns on one
thread in a session of their own. The cause is not found. Each rule decides
on the slack of its own pins, which agreed with the extractions, and the
figure printed after the rules is not used. The rule steps run on one
thread, so that the round repeats exactly.

The trials of the resizer's parasitics source ran in scratch sessions
outside the flow. Round 1 of this database ran before the sizing rule and the
one-thread reading were added to the rule rounds. Round 1's own path through
the stage is unchanged since, so a rebuild gives the same round 1.

Stages
------

===============================  =========  ==========  ============
stage (run 16)                   WNS (ns)   TNS (ns)    hold (ns)
===============================  =========  ==========  ============
detailed route, extracted        -0.226     -0.365      -0.095
ECO round 1, no source           -0.780     -16.348     +0.015
ECO round 1, extracted           -0.522     -5.371      -0.096
ECO round 2, skew rule only      -0.156     -0.333      +0.022
ECO round 2, extracted           -0.004     -0.004      +0.032
sign-off, slow and fast          +0.023     0           +0.041
===============================  =========  ==========  ============

Setup is at the slow corner and hold at the fast one, on the flow's
extraction (rounds) and on the sign-off command's (last row). The first and
third rows were replaced by the rows after them.

Sign-off
--------

The sign-off command ran on the GDS of run 16 with every check but DRC
(``--only``, ``build/signoff/csd_main2``), and its DRC ran on its own::

    PASS  lock, design, size, structure, crossings, parasitics, electrical,
          slack, corners, equiv, constrained, exceptions, clocks, sdc,
          routing, placement, bench, coverage, antenna, lvs, grid, power,
          macros, gatesim, mutants, ir, goals
    OPEN  rtl          4 of 6 items passed
    figures: bench_burst_cycles=6344 bench_turnaround_cycles=3 ... setup_slack_ns=0.023032 hold_slack_ns=0.041083
    SIGNOFF PARTIAL csd (not signed off): 27 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults; not run: drc, record

The worst paths at sign-off, in ns:

=====  ==================================  ======================================  =======
check  from                                to                                      slack
=====  ==================================  ======================================  =======
setup  ``u_stat.e_value[11]`` (slow)       ``u_stat.d_last[35]``                   +0.023
hold   ``u_corr.quotient[0]`` (fast)       ``u_corr.g_mantissa[9].word[1]``        +0.041
hold   ``u_loader.sh_res1_wdata[19]``      ``u_res_f1_b`` data input (slow)        +0.143
=====  ==================================  ======================================  =======

IR drop is 0.14% on VDD and 0.18% on VSS. The ``rtl`` check leaves the same
6 outputs and 372 register next states unmatched as on runs 14 and 15, also
when it was tried again on run 16's placed database, which is the ``tool:``
row of ``signoff/pending``. The own checks pass: 54 of 54 floorplan checks,
the clock tree check (every SRAM clock 0.11 to 0.36 ns ahead of its earliest
capture register, ``u_select`` leaves at most 6 sinks, 1.540 ns of setup
slack on its registers), the X-check and the scan shift through all 8
chains. ``make views`` wrote the views, and their Liberty models are within
0.44 ps of the block's own timing at each corner.

DRC
---

The DRC of the GDS before the DRC stage (the database that the command
first judged) finished on every deck in 8,991 s with one marker, the M2.b
marker of run 15::

    5.17. M2.b: Min. Metal2 space or notch: 0.21 um, at (840.96, 305.51)

The marker is a notch inside one net, ``_071369_`` (``_159983_/X`` to
``_159987_/A2`` and ``_160028_/B``). The router ended a Metal2 wire 5 nm short
of the edge of a Via1 landing, and the two corners of that jog stand 0.2099
um apart. The technology LEF gives the router no notch rule for Metal2, so it
reports none. ``flow/drc_fix.tcl`` routes that net again from its pins after
the last ECO round; the rerouted net has no such jog, and a space check of
Metal2 around the marker finds nothing there. The sign-off command's DRC on
the new GDS (``--only drc``, ``build/signoff/csd_drc2``) then finished on
every deck with no marker::

    FAIL  drc          3 of 4 items passed, 7846 s
            fail pending/*: nothing fails under the pending row csd:drc: remove the row

The row is removed. With it the base revision's only open checks are the
``rtl`` rows that start with ``tool:`` and the record, which waits for them.

Not checked
-----------

- The sign-off command ran in two parts (``--only`` every check but DRC, and
  DRC alone) on the same GDS, not as one ``make signoff`` from a clean
  checkout.
- The worst slack that the rule rounds print after their edits, which read
  -7.161 and -3.850 ns, is not explained (section The rule rounds).
- Round 1 of run 16 ran before the rule rounds gained the sizing rule, and
  was not run again, because its own path through the stage is unchanged.
- The ``rtl`` check, as listed.
