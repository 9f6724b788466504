Power account of releases 1.0 and 1.1
=====================================

Release 1.2 must bring the block to at most 52.0 mW on the traffic of the
bench's workload run (typical corner, ``func`` mode, window 45,000 to
359,000 ns, 38,584 clock cycles). This record says where release 1.1's
61.2 mW goes, where release 1.0's 57.4 mW went, and which levers reach the
cut. Nothing in the design was changed before it.

How the figures were made
-------------------------

- Release 1.1: the final database of run 23 (``make signoff`` of ``4676fb8``),
  release 1.0: the final database of run 18 (``make signoff`` of
  ``d964e9e``). Each checkout was given the current locked limits (with the
  power window) and checked with ``signoff run signoff/csd.toml --only power``
  into a folder of its own. The command's figures (mW):

  =========  =====  =====  ==========  =============  =====  ========  =========
  release    total  clock  sequential  combinational  macro  internal  switching
  =========  =====  =====  ==========  =============  =====  ========  =========
  1.0        57.45  18.08  21.98       13.89          3.49   40.19     17.24
  1.1        61.21  20.94  22.86       13.91          3.49   42.93     18.26
  =========  =====  =====  ==========  =============  =====  ========  =========

  ``workload_ns`` is 314,000 in both. The change order of release 1.1 gives
  61.56 mW on the same window (``--only power`` on ``signoff/csd_eco.toml``).
- ``scripts/power_account.py`` joins the command's ``power/instances.tsv``
  with the final netlist and the command's activity, and sorts every instance
  into a class. The clock network is traced from ``clk`` and ``hclk`` through
  buffers, inverters and delay cells; a clock gate starts a gated branch.
  Unnamed logic takes the unit of the nearest register or macro that it feeds.
  Its class totals add up to the command's 61.206 and 57.446 mW.
- Load rates come from ``scripts/load_rates.py``, which binds a probe
  (``scripts/load_probe.sv``) into the RTL under the locked bench and counts,
  for every register group that loads on a condition, the clock edges of the
  window in which it loads.

Release 1.1 by class
--------------------

======================================================  ======  =====  ======
class                                                   cells   mW     change
                                                                       from 1.0
======================================================  ======  =====  ======
clock buffers, free branches of clk (``buf_8``)         841     12.99  +2.85
flops behind clock gates                                4,749   10.33  +0.02
enable flops on free leaves (``$_DFFE_``)               1,538   7.25   +0.01
combinational, lane                                     16,483  5.89   +0.01
clock buffers, gated branches                           1,749   5.01   -0.25
repair and port buffers                                 12,525  4.79   +0.12
other flops on free leaves                              787     4.45   +0.01
SRAM macros                                             7       3.49   0
clock delay buffers at the root (``buf_16``)            80      1.88   -0.15
combinational, statistic                                13,360  1.45   -0.02
combinational, correlation                              17,555  1.40   +0.01
spare flops                                             158     0.84   +0.84
clock buffers of hclk                                   54      0.46   +0.20
hold delay cells                                        706     0.24   -0.10
clock gates                                             112     0.22   0
other free clock cells (``buf_2``, ``buf_16``, loads)   165     0.38   +0.20
hold multiplexers of enable flops                       1,568   0.07   0
combinational, other units                              3,448   0.07   0
spare gates, ties and taps                              1,326   0.01   +0.01
======================================================  ======  =====  ======

Every flop draws about 21.6 fJ at its clock pin on each clock edge when its
output is low (the median of 617 idle flops on free leaves), so a flop on a
free leaf pays 5.3 uW from its clock alone, and the 1,538 enable flops pay
4.7 uW each in all. Their hold multiplexers are mostly merged into the data
logic by synthesis and draw little (0.07 mW). The 4,749 gated flops average
2.2 uW. The clock buffers of the free branches are almost all ``buf_8``:
480 leaves, 306 trunk and repeater buffers and 55 dummy loads. Leaves carry 4
to 6 sinks (722 of 1,560 leaf nets have 4).

Where the 3.8 mW of release 1.1 went
------------------------------------

Release 1.1 put 158 spare flops and 66 spare clusters into the base and
clocked the flops from the nearest free leaf. The classes give the rise:

- Free-branch clock buffers +2.85 mW: 216 more ``buf_8`` (51 more leaves,
  148 more trunk and repeater buffers reaching the spread clusters, 18 more
  dummy loads), and 52 more ``buf_2`` from the gate balance (+0.18 mW).
- Spare flops +0.84 mW, almost all of it clock pin, and +0.20 mW of hclk
  buffers for the spare flops of the register unit's clusters.
- Smaller gated branches (-0.25 mW), delay chains (-0.15 mW) and hold delay
  cells (-0.10 mW) took some of it back.

Register groups by power and load rate
--------------------------------------

Groups of at least 8 flops that load on one condition, release 1.1, sorted by
the power of their flops. Rate is the share of the window's clock edges on
which the group loads.

=====  =====  =====  ===================  =========  =============================================
mW     rate   flops  clocked              unit       registers
=====  =====  =====  ===================  =========  =============================================
6.900  97.0%  916    lane data gate       u_lane0    pipeline, products, write queue (382 + 117)
1.358  37.7%  526    correlation gate     u_corr     Schur update pipeline
1.358  0.04%  256    free leaves          u_select   thresholds (16 groups)
0.338  0.34%  68     free leaves          u_result   res_data, beat
0.257  0.17%  56     free leaves          u_stat     d_last, q_last, stat_mask
0.243  1.97%  52     free leaves          u_stat     thr_sum
0.242  1.97%  54     free leaves          u_stat     hold_side
0.223  1.97%  49     free leaves          u_stat     hold_partial
0.194  0.17%  42     free leaves          u_select   set_last, set_hold and flags
0.174  2.14%  36     free leaves          u_stat     sum_earlier
0.171  2.14%  37     free leaves          u_stat     e_value, e_code, e_final
0.166  2.14%  36     free leaves          u_stat     weighted_last
0.164  0.51%  36     free leaves          u_select   max_value, max_code
0.144  0.17%  32     free leaves          u_stat     result_noise
0.145  8.8-   32     free leaves          SRAM       a_rdata, each of six ports
       28.4%                                         wrappers
0.140  0.8-   32     free leaves          SRAM       b_rdata, each of four ports
       1.9%                                          wrappers
0.089  0.17%  21     free leaves          u_stat     divisor, recip_length
0.085  0.14%  20     free leaves          u_corr     pivot_mantissa, pivot_length
0.075  0.58%  16     free leaves          u_thr      rdata
0.068  1.54%  16     free leaves          u_stat     remainder
0.067  0.17%  16     free leaves          u_stat     recip_mantissa
0.058  1.37%  14     free leaves          u_stat     quotient
0.055  1.56%  32     correlation gate     u_corr     row_word
=====  =====  =====  ===================  =========  =============================================

The lane's data gate is open in 97% of the window, so its 916 flops pay
almost as if free. Of them, the write queue (13 entries of 29 to 32 bits,
499 flops, 3.8 mW) is a shift register that moves every cycle although each
entry is written once per candidate sample; as a circular buffer each entry
would load in one cycle of 13. The thresholds of ``u_select`` (1.36 mW at
0.04%) are the largest group that the change order forbids to touch.

Levers and their estimates
--------------------------

Clock tree estimates come from resizing cells on release 1.1's final database
with its extraction and activity (``report_power`` at typical), the others
from the tables above.

==========================================================  =============  ================
lever                                                       estimate (mW)  basis
==========================================================  =============  ================
free-branch clock buffers from ``buf_8`` to ``buf_4``       -4.4           resized, 61.64 to 57.17
gated-branch buffers from ``buf_8``/``buf_16`` to ``buf_4`` -1.7           resized, to 55.49
delay chains at the root from ``buf_16`` to ``buf_4``       -1.3           resized, to 54.23
leaves of up to 8 sinks (about 1,170 leaves for 1,560)      -1.0           25% fewer leaf drivers
gating u_stat's enable groups (about 440 flops, under 2.2%) -1.9           4.4 uW each
gating the SRAM capture registers (352 flops, 1 to 28%)     -1.1           4.4 uW x (1 - rate)
held multiplier operands in u_stat (P4), operands gated     -1.0           its logic and pipeline
lane write queue as a circular buffer                       -2.5           499 flops at 1/13 rate
==========================================================  =============  ================

Resizing all free buffers to ``buf_4`` raised the worst clock-pin slew at
typical from 140 to 178 ps at a buffer input, so the clock tree lever is
taken at about 5.5 mW, with leaf drivers sized to the 150 ps limit and the
balance kept. The gating estimates leave out the gates themselves and the
smaller free leaves they leave behind. Together the levers come to about
12 mW against the 9.2 mW that the goal needs (61.2 to 52.0), so about 49
mW, leaving room for the change order's 0.3 mW and for the estimates being
optimistic.

What was not measured
---------------------

- The split of a flop's power between its clock pin and its data is an
  estimate. The clock pin's energy depends on the flop's state (flops whose
  output switches show 16 to 19 fJ an edge against 21.6 fJ at Q low), and an
  exact split in OpenSTA, with the data pins' transitions removed, had not
  finished after 30 minutes and was stopped.
- Glitch power is not in any figure (the command's activity has no cell
  delays).
