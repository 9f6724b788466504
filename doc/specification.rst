Olivine-CSD specification
=========================

Olivine-CSD is the blind code-set detector of a TD-SCDMA base-station receiver.
For each burst it finds which of the 16 spreading codes are active, by a greedy
forward selection over the matched-filter outputs of both data fields, and
returns the active-code mask, a likelihood-ratio statistic for every code and a
noise-variance estimate. It sits between the channel estimator and the joint
detector. The chip carries two instances.

The block is one flat level, ``csd``, in IHP SG13G2, clocked at 122.88 MHz
(96 times the 1.28 Mcps chip rate), with seven SRAM macros. The register
interface is AHB-Lite on its own 100 MHz clock. The ports, stream formats and
registers are given in the interface document. This document fixes the
function, the number formats, the cycle schedule that the reference model and
the RTL share, the resets, and the physical plan.

Function
--------

A burst carries, for code ``k = 0..15`` and symbol ``n = 0..43``, the
matched-filter output ``y_k[n]`` (symbols 0 to 21 are data field 1, symbols 22
to 43 are data field 2), the 16 x 16 code correlation matrix ``R`` and the
carrier-sector index ``s`` (0 to 31). Every sample and every matrix entry is
complex, with signed 16-bit real and imaginary parts.

The selection runs in passes. Pass ``p`` holds the active set ``S`` of ``p``
codes and the candidate set ``C`` of the other ``16 - p``. Pass 0 starts with
``S`` empty. In each pass:

- every candidate residual is updated by the newest pivot ``k`` (pass 0 makes
  no update, so the residual is ``y``);
- the residual energy of every candidate is accumulated and normalized by its
  Schur term;
- the correlation matrix gets the rank-one Schur update for the pivot;
- after the last candidate, the strongest candidate is accepted if its
  statistic beats the threshold ``thr[s][p]`` and the set is not full. It joins
  ``S`` and becomes the pivot of the next pass. Otherwise, or when ``C`` is
  empty after the accept, the burst ends.

The matrix is taken as Hermitian. Only column entries ``G[i][k]`` of the
working matrix are read for coefficients, and the row entries follow as their
conjugates. The imaginary part of a diagonal entry is ignored.

Arithmetic
~~~~~~~~~~

Every operation below is exact integer arithmetic on the stated widths. The
reference model and the RTL must agree bit for bit.

``rnd(x, n)``
  Round half up by ``n`` bits: ``floor((x + 2^(n-1)) / 2^n)`` for ``n >= 1``,
  with ``x`` signed. ``floor`` rounds towards minus infinity (an arithmetic
  shift).

``sat16(x)``, ``sat18(x)``
  Clamp to the signed 16-bit or 18-bit range.

``sat32u(x)``
  Clamp to ``0 .. 2^32 - 1``.

``recip(x)``
  The normalized reciprocal of an unsigned ``x``, taken as 1 where it is 0.
  Let ``b`` be the bit length of ``x`` (``2^(b-1) <= x < 2^b``). The divisor
  ``v`` is ``x * 2^(15-b)`` for ``b <= 15`` and ``floor(x / 2^(b-15))``
  otherwise, so ``2^14 <= v < 2^15``. The mantissa is
  ``m = floor((2^30 - 1) / v)``, which lies in ``2^15 .. 2^16 - 1``. Then
  ``1/x`` is about ``m / 2^(15+b)``. The result is the pair ``(m, b)``.

Residual update
~~~~~~~~~~~~~~~

Pass 0 uses ``z_j = y_j``. In pass ``p >= 1`` the pivot ``k`` is the code
accepted in pass ``p - 1``, and ``w[n]`` is its residual as stored at that
pass. For every candidate ``j``:

- ``(m_k, b_k) = recip(d_k)``, with ``d_k`` the Schur term of the pivot from
  pass ``p - 1``;
- the coefficient is complex and 18 bits a part with 14 fraction bits:
  ``a_j = sat18(rnd(G[j][k] * m_k, b_k + 1))``, on real and imaginary parts
  separately;
- ``P = a_j * w[n]`` is the full complex product;
- ``z_j[n] = sat16(z_j[n] - rnd(P, 14))``, on each part.

``G`` is the working matrix as it stood at the end of pass ``p - 1``.

Schur update
~~~~~~~~~~~~

``G`` starts as ``R`` and ``d_j`` starts as ``R[j][j]`` (real part) clamped to
``1 .. 32767``. In pass ``p >= 1``, with pivot ``k`` and the coefficients
``a_j`` above, for all candidates ``i`` and ``j``:

- off the diagonal (``i != j``):
  ``G[i][j] = sat16(G[i][j] - rnd(G[i][k] * conj(a_j), 14))``, on each part;
- on the diagonal: ``d_j = clamp(d_j - rnd(Re(G[j][k] * conj(a_j)), 14), 1, 32767)``,
  where ``Re(g * conj(a)) = g_re * a_re + g_im * a_im``.

All right-hand sides use the values from the end of pass ``p - 1``. Entries in
a pivot's row or column, and entries of accepted codes, are never changed
again.

Energy and statistic
~~~~~~~~~~~~~~~~~~~~

For every candidate of pass ``p``:

- ``E_j = sum over n of (re(z_j[n])^2 + im(z_j[n])^2)``, over all 44 symbols,
  after the update. It needs 37 bits.
- ``(m_j, b_j) = recip(d_j)`` with ``d_j`` after this pass's Schur update.
- The normalized energy is ``e_j = sat32u(rnd(E_j * m_j, 15 + b_j))``.

The noise estimate of a pass comes from the candidates that are not its
strongest. With ``c = |C|`` and the strongest candidate ``w`` (the largest
``e_j``, the lowest index on a tie):

- for ``c >= 2``: ``D = (sum of e_j over C) - e_w`` and ``q = c - 1``;
- for ``c = 1``: ``D`` and ``q`` are those of the previous pass.

The per-symbol noise variance is then ``nu = D / (44 q)``, and the statistic of
a candidate is ``t_j = e_j / (44 nu) = q e_j / D``. Pass 0 always has 16
candidates, so ``D`` and ``q`` are always defined.

Accept decision
~~~~~~~~~~~~~~~

Thresholds are unsigned 16-bit with 8 fraction bits (Q8.8). The strongest
candidate ``w`` of pass ``p`` is accepted exactly when

- ``256 * q * e_w > thr[s][p] * D``, compared as exact integers, and
- ``|S| < MAX_CODES``, the configured set limit (0 to 16).

The compare needs no division. After an accept, ``w`` joins ``S`` and becomes
the next pivot. The burst ends when the decision rejects, or when ``C`` is
empty after the accept, or when ``|S|`` reaches ``MAX_CODES``.

The decision does not wait for the last candidate's normalized energy to reach
the threshold side. Both outcomes are formed ahead. With ``M`` the strongest of
the earlier candidates, ``L`` the last candidate, and ``S'`` the sum of the
earlier normalized energies:

- if ``L`` wins (``e_L > e_M``): accept when ``256 q e_L > thr * S'``;
- if ``M`` holds: accept when ``256 q e_M + thr * e_M - thr * S' > thr * e_L``.

Only ``thr * e_L`` and ``q * e_L`` are formed after ``e_L`` is known, and the
accept cycle selects between the two outcomes.

Reported values
~~~~~~~~~~~~~~~

After each pass every candidate gets its statistic in Q24.8:
``t_j = sat32u(rnd(256 * q * e_j * m_D, 15 + b_D))`` with
``(m_D, b_D) = recip(D)``. An accepted code keeps the statistic of the pass
that accepted it. The others keep the one from the last pass of the burst.

The reported noise variance, also Q24.8, comes from the last pass:
``nu = sat32u(rnd(D * K[q], 16))`` with the table
``K[q] = floor((2^24 + 22 q) / (44 q))`` for ``q = 1..15``.

The result also lists the accepted codes in their order of acceptance.

Cycle schedule
--------------

The model and the RTL share this schedule exactly. ``LANES`` is the number of
update lanes (1 or 2), and ``Ls = 44 / LANES`` is the number of cycles one
candidate takes in a sweep (22 or 44).

A cycle ``t`` is the clock period that ends with rising edge ``t + 1``. A
handshake in cycle ``t`` is valid and ready both high during ``t``. A
registered output that changes because of it changes in cycle ``t + 1``.

Loading and the swap
~~~~~~~~~~~~~~~~~~~~

The loader writes each stream's frame into the shadow memories. A stream's
slot is open (ready high) until the last beat of a good frame is taken, and
ready is low from the next cycle. With ``L`` the cycle in which the later of
the two last beats was taken, the burst numbers are compared in cycle
``L + 1``:

- equal: the shadow buffer is full from cycle ``L + 2``;
- different: the older frame is dropped and its slot is open again from cycle
  ``L + 2``. The mf frame is the older one when ``(b_cm - b_mf) mod 256`` lies
  in ``1..127``, and the cm frame otherwise.

The swap cycle ``T0`` is the first cycle at or after ``L + 2`` in which the
shadow buffer is full and the engine is idle. The engine is idle from the cycle
after the handshake of the previous result's last beat, and from the cycle in
which the clk domain leaves reset. In ``T0`` the active and shadow memories
change roles, the burst number and sector move with them, and the
configuration snapshot is taken. Both input slots are open from ``T0 + 1``.

Passes
~~~~~~

- The thresholds ``thr[s][0..15]`` are read from the table in cycles
  ``T0 + 1`` to ``T0 + 16`` into a 16-entry register.
- Pass 0 reads its first candidate sample in cycle ``F0 = T0 + 4``.
- Pass ``p`` with ``c`` candidates sweeps them in ascending code order, each
  for ``Ls`` cycles, so its last read is ``Rp = Fp + Ls * c - 1``.
- A pass that accepts and goes on is followed by the next one at
  ``F(p+1) = Rp + 21``.
- When a pass ends the burst, the first result beat is valid in cycle
  ``Rp + 48``. Each later beat is valid from the cycle after the previous beat's
  handshake.

Within those 21 cycles between passes the planned internal schedule, with
``R`` the last candidate read, is:

==========  =====================================================================
cycle       step
==========  =====================================================================
R+7         last partial energies complete in the lanes
R+8         cross-lane sum
R+9..R+11   normalization by the Schur term, both outcomes of the threshold test
R+12        accept decision: running maximum, threshold, set update, next pivot
R+13..R+15  correlation read of G[j0][k], first coefficient a_j0
R+18        last residual write of the pass leaves the write queue
R+19..R+20  pivot words 0 to 3 read on both ports
R+21        first candidate read of the next pass
==========  =====================================================================

Only the port timing is binding. The internal steps may move as long as the
ports see the same cycles. The RTL takes the accept decision at R+14 and starts
the coefficient reads at R+16, two cycles after this table, which still
delivers the first coefficient a cycle before the lane needs it.

The iteration turnaround, from the last residual write of a pass to the first
candidate read of the next, is therefore ``21 - 18 = 3`` cycles against the
limit of 9. The write latency of 18 cycles from the last read is part of this
schedule.

Burst length
~~~~~~~~~~~~

A burst runs from ``T0`` to the handshake of the last result beat (the
difference of the two cycle numbers). With passes ``p = 0..P``,
``c_p = 16 - p`` candidates in pass ``p`` and no back-pressure:

``burst = 60 + Ls * (c_0 + ... + c_P) + 20 * P``

The worst burst accepts all 16 codes (16 passes):

===========  =========  =========
LANES        sweep      burst
===========  =========  =========
2            2,992      3,352
1            5,984      6,344
===========  =========  =========

Both lie within the limit of 6,600 cycles. At 6,600 cycles a burst, the 82,944
cycles of a 675 us timeslot serve 12 carrier-sectors.

The testbench reports the longest burst of a run (``FIGURE burst_cycles``).
It finds the overhead from the last read of a pass to the first read of the
next from two bursts that differ by one pass, as the difference of their
lengths less ``Ls * c - 1``, where ``c`` is the candidate count of the added
pass (21 cycles). It reports the turnaround as that overhead less the 18-cycle
write latency (``FIGURE turnaround_cycles``).

Clocks, resets and modes
------------------------

========  ===================================  ==================================
name      kind                                 value
========  ===================================  ==================================
clk       main clock                           122.88 MHz (8.138 ns); 40 ns in shift
hclk      AHB clock, asynchronous to clk       100 MHz (10 ns); 40 ns in shift
rst_n     main reset, active low               asynchronous assert, release synchronized to clk
hresetn   AHB reset, active low                asynchronous assert, release synchronous to hclk
func      mode                                 scan_en = 0, test_mode = 0
shift     mode                                 scan_en = 1, test_mode = 1, both clocks at 25 MHz
========  ===================================  ==================================

Only ``csd_regs`` has logic on ``hclk``. Every crossing is a four-phase request
and acknowledge handshake in which only the request and acknowledge flops take
a reset. Held address and data registers have no reset, so a transfer crosses
with the values that were written or does not cross.

Each reset must be held low for at least 4 cycles of ``clk`` and 4 cycles of
``hclk``. That covers both synchronizer stages in either clock and the
synchronous clear of the threshold port.

rst_n alone
~~~~~~~~~~~

- The loader, lanes, correlation and statistic units, selection controller,
  result formatter and the clk side of every crossing are cleared. A partial
  or complete frame in the shadow buffer is dropped, a burst in progress is
  abandoned and no result is sent for it. ``res_valid``, ``mf_ready`` and
  ``cm_ready`` go low at once.
- Internal reset is released at the second rising ``clk`` edge at which
  ``rst_n`` is sampled high. If ``r`` is the first cycle at whose closing edge
  ``rst_n`` is sampled high, ``mf_ready`` and ``cm_ready`` are high from cycle
  ``r + 3``.
- The threshold port is cleared synchronously (below) and the table keeps its
  contents.
- ``csd_regs`` keeps its registers. Threshold accesses get an ERROR response
  while the clk domain is in reset, and STATUS shows it.
- Events still in the crossing may be lost, so the DONE of a record whose last
  beat was taken just before ``rst_n`` may not reach STATUS or BURSTS.

hresetn alone
~~~~~~~~~~~~~

- ``csd_regs`` returns to its reset values, ``irq`` goes low, and the hclk
  side of every crossing is cleared. A copy of ``hresetn`` synchronized to
  ``clk`` clears the clk side of the event and configuration crossings.
- ``hresetn`` is used directly in the hclk domain (its release is synchronous
  to ``hclk`` by the AHB rule), so an access in the first cycle after release
  is taken.
- The engine, loader and result formatter go on. The clk-side copy of CFG
  returns to its reset value, and the interface gives the first burst that
  takes it.
- The threshold table keeps its contents.

Threshold port
~~~~~~~~~~~~~~

The registers that drive the threshold macro, and the sequencer that arbitrates
between the engine's copy and AHB accesses, take a reset whose assertion is
synchronized too, and apply it as a synchronous clear. It is asserted when
either ``rst_n`` or ``hresetn`` is low. An asynchronous reset edge therefore
never changes the macro's enable, write enable or address inside its setup
window. The engine's read request is registered in that domain before it is
arbitrated, and a write is issued only from an AHB request whose held address
and data are stable. The engine's read path takes the clear of ``rst_n``
alone, so that ``hresetn`` alone never cuts a threshold copy. The table survives either reset. Its contents are unknown
after power-up and must be written before the first burst.

Configuration mirror
~~~~~~~~~~~~~~~~~~~~

The hclk side sends CFG to the clk side in a continuous loop of four-phase
transfers. The clk-side copy has a reset to the reset value of CFG, and it is
refreshed within 40 cycles of ``clk``. The engine takes its snapshot of that
copy at ``T0``. A CFG write that completes at least 40 clk cycles before
``T0`` applies to that burst, and one that completes after ``T0`` applies from
the next burst. In between, either value may apply.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan replaces every flop with ``sg13g2_sdfrbpq_1`` and stitches eight
chains by location, seven on ``clk`` and one on ``hclk``. The scan ports are in
the RTL, with the outputs tied low until the chains are stitched. Clock gates
are ``sg13g2_slgcp_1`` behind ``csd_clock_gate``, with the test enable on
``scan_en``. ``test_mode`` bypasses the reset synchronizers.

Memories
--------

=============  ==================================  =====  ================================================
role           macro                               count  organization
=============  ==================================  =====  ================================================
residuals      RM_IHPSG13_2P_512x32_c2_bm_bist     4      pair f holds data field f; active and shadow swap per burst; word = code x 32 + symbol within the field
correlation    RM_IHPSG13_2P_256x32_c2_bm_bist     2      active and shadow swap per burst; word = row x 16 + column
thresholds     RM_IHPSG13_1P_512x16_c2_bm_bist     1      word = sector x 16 + set size
=============  ==================================  =====  ================================================

A residual or matrix word holds the real part in bits 15:0 and the imaginary
part in bits 31:16. The read data of every port is registered in the wrapper
at the macro's pin, so an address presented in cycle ``t`` gives data in
cycle ``t + 2``. No two ports of one macro address the same word in one cycle.

In the active residual macro port A reads candidates and port B writes
results back. The pivot residual is read once a pass into a pivot register
file (22 words a lane with two lanes, 44 with one), and later candidates take
it from there. With one lane, the single lane sweeps each code through field 1
and then field 2, from the active macro of each pair. The shadow macros take
the next burst through port A, one sample of each beat into each pair.

The active correlation macro holds the working matrix ``G``. The Schur update
reads on port A and writes back on port B. The shadow correlation macro takes
two entries a beat, one on each port.

Physical plan
-------------

Sizes
~~~~~

The standard cells were planned at about 0.59 mm2: 4,800 scan flops at
63.5 um2 and 26,000 other cells at about 11 um2. The macros take 0.84 mm2:
four 685.5 x 219.8 um, two 702.8 x 137.0 um and one 236.8 x 191.3 um. At a
starting utilization of 53%, that plan gave a core of about 2.70 mm2, or
2,080 x 1,300 um at 1.6:1.

The first synthesis gave about 60,200 cells (7,100 flops, 0.86 mm2 before
scan) with one lane and 74,600 cells with two. We build ``LANES = 1``, the
count nearer the plan. Scan adds about 0.1 mm2, so the standard cells and
macros come to about 1.8 mm2 and the core to about 3.4 mm2 at 53%, or about
2,330 x 1,460 um at 1.6:1. The flow derives the core from the synthesized
area and places the macros by query.

Floorplan
~~~~~~~~~

The block has one flat level, because the turnaround loop crosses every unit.
Each residual pair sits at one end of the block. With one lane, the lane sits
at the middle of the north edge between the two pairs. With two, each lane
would sit between the two macros of its field. The field 1 pair is at the west end (A rotated with pins east, B along
the north edge with pins south), and the field 2 pair mirrors it at the east
end. The correlation macros and the threshold macro lie along the south edge
with their pins north. The loader and the result formatter sit in the middle
of the north edge, whose pin window runs between the two north macros. The
correlation unit sits on the pins of the correlation macros, and the statistic
unit and the selection controller between it and the lanes. The AHB registers
sit in the south-west corner, next to the threshold macro and the west pin
window. Channels between macros are at least 40 um.

The macro strips block Metal1 to Metal4, and Metal5 runs horizontally, so no
signal crosses a horizontal macro strip. Every macro therefore faces the logic
from the core edge. Signals use Metal1 to Metal5. The grid uses Metal1 rails
and TopMetal1 straps joined by via stacks, with Metal5 straps over the upright
macros. The block's supply pins are the TopMetal1 straps, which the chip joins
from TopMetal2.

SRAM read budget
~~~~~~~~~~~~~~~~

The 512x32 macro has a read access of 6.56 ns at the slow corner, 6.93 ns with
the 5% derate, and the capture flop needs about 0.31 ns of setup. With the
8.138 ns period and 0.25 ns of uncertainty,
``8.138 - 0.25 - 6.93 - 0.31 = 0.65 ns`` is left for the wire from a DOUT pin to
its capture flop and for clock skew between the macro and that flop. Every
capture register is therefore placed at its macro's pins, and the clock tree
must bring each macro's clock pin no later than its capture flops.

Antennas at the macros
~~~~~~~~~~~~~~~~~~~~~~

The SRAM LEFs give the router's antenna check only each pin's own gate and
stub, not the wire inside the macro. That wire alone reaches 41% of the
limit of 200 on an address pin (16.4 um2 of metal on 0.20 um2 of gate) and
89% on a BIST enable, so a net into a macro can pass the flow's check and
still break the rule in the GDS. We place an antenna diode beside every macro
input and beside every gate that a macro output drives, before global
routing, so that the shortest wire joins it to the pin. A diode protects a
gate only on the layers that join the two, so a diode far along the net does
not serve. The tie cells of the macro inputs hold at most four pins each,
which keeps each tie net within the fanout of 8 with its diodes.

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The clock tree drew a third of the block's power in release 1.1, so its
drivers are sized to the load rather than set to one size. Leaves carry up to
8 sinks, Liberty's fanout limit on clock nets. A leaf driver is the smallest
buffer whose sinks see at most 0.15 ns of slew at the slow corner, which
keeps the typical corner near 0.12 ns against the 0.15 ns limit. Trunk
drivers stay at ``sg13g2_buf_8`` or larger, because smaller ones doubled the
insertion delay, and the tree has no dummy loads. Registers that load in
under about half of the cycles sit behind clock gates, except the launch
registers of the nets that the change order taps, which stay on free leaves.
A memory whose capture registers are gated is clocked from the gate's input.

Accept-path reserve
~~~~~~~~~~~~~~~~~~~

A dominance rule is planned after netlist freeze. Its 16-bit compare takes
about 1.1 ns at the slow corner, so it will be formed for both outcomes before
the accept cycle and will add one gate to it. The accept decision and its
outcome registers keep at least 0.5 ns of setup slack. The selection
controller keeps its own hierarchy and lies in a region of lower density.

The base revision carries the spare cells that the change-order revision is
built from, so that the two revisions differ only in their wires and vias.
The flow inserts them, and they are not in the RTL: a spare's inputs are
tied, its output is open, and a spare flop's data input is tied and its
output feeds only its scan successor, so in functional mode no output or
register depends on a spare. Spare flops sit on clock leaves of at most 8
sinks and in scan chains of their own clock, and a used spare flop keeps
both. The mixes and places are given in the implementation's spare record.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The last
changes before the freeze came from the first full pass through the flow:

- The loader's data registers load through two clock gates on an accepted
  beat, as the clock gating plan asks, in place of loading every cycle.
- The lane's pivot word read is a reduction OR for each bit. The earlier loop
  was mapped as a 44-deep AND-OR chain and missed the clock by 0.37 ns after
  the clock tree.

Every later RTL change needs a reason from a report, a review or a failing
test, and is listed here with it.

- The correlation unit decides the coefficient's saturation on the shifted
  product, ahead of the rounding adder, and keeps only the 19 low bits of that
  adder. Sign-off of flow run 14 missed setup by 0.365 ns at the slow corner on
  the paths from ``pivot_length`` and the stage-1 products into ``operand_a``
  and the coefficient file. With run 14's delays and both ends of the path
  clocked at the free registers' median arrival it would still miss by about
  0.16 ns, because its logic (shift, 33-bit add and 33-bit compare) takes
  7.66 ns of the 7.50 that the period leaves. The coefficient of every product
  is unchanged: ``make prove`` shows the old and new expressions equal for
  every value that a 16-bit column times a 17-bit mantissa can reach, and the
  cycle schedule is the same.
- The lane's write queue is a ring of 13 entries with a write pointer, in
  place of a shift register, and each entry loads through a clock gate of its
  own. The power record of releases 1.0 and 1.1 (``runs/power_account.rst``)
  found the queue's 499 flops loading in 97% of the workload's cycles, about
  3.8 mW, although each result is written once and read once. The pointer
  steps on every edge of the lane's data clock, so the entry under it holds
  the result of 13 edges ago, which is read and then overwritten. Port B
  carries the same enable, write and address in every cycle, and the same
  data from the 13th data clock edge after reset, before which it never
  writes. The cycle schedule is the same. ``make prove-lane`` proves the
  lane equal to release 1.1's at its outputs by k-induction, with an invariant
  that ties each shift stage to the ring entry that many places behind the
  pointer, and must fail on a copy whose pointer skips an entry.
- The statistic unit's operands load only when an operation is issued, and
  its partial products only when ``op1`` holds one, through two clock gates.
  In release 1.1 the operands took ``energy0 + energy1`` in every idle cycle,
  so the multiplier and its pipeline switched for nothing (review item P4,
  about 1.0 mW in the power record, ``runs/power_account.rst``). The product
  is stale in idle cycles, in which no register reads it. ``make
  prove-power`` shows every port and register equal to release 1.1's by
  induction, with operands, partial products and product equal whenever
  their stage holds an operation. ``product``, ``round1`` to ``round3``,
  ``op1`` to ``op3``, ``tag1`` to ``tag3`` and ``stat_mask`` keep their free
  clock, because they launch the nets that the change order taps (P1).
- Twelve register groups of the statistic unit (408 flops) load through clock
  gates of their own in place of hold multiplexers on free leaves: the
  normalized energy, ``weighted_last``, ``thr_sum``, ``hold_partial``,
  ``hold_side``, ``sum_earlier``, ``d_last`` with ``q_last``, the four groups
  of the reciprocal and ``result_noise``. The power record finds them
  loading in under 2.2% of the traffic's cycles. ``make prove-power`` shows
  the unit equal to release 1.1's.
- The correlation unit's pivot reciprocal, row-head word, entry operands,
  divisor and quotient (122 flops, loading in 0.14% to 36% of cycles) load
  through five clock gates, from the power record's rate table. ``make
  prove-power`` shows the unit equal to release 1.1's.
- Every memory wrapper gates its read-data capture with one clock gate per
  port, enabled by the registered read, and takes ``scan_en`` for the gates'
  scan override. The power record finds the 352 capture flops loading in 1%
  to 28% of cycles. ``make prove-power`` shows each wrapper, and the top
  level with its wrappers, equal to release 1.1's.

The proofs hold in functional mode, with each clock gate modeled as a latch
and an AND gate and turned into an enable. Each proof must fail once on a copy
with one wrong gate enable.

At 53% starting utilization the frozen RTL gives a core of 2,337.12 x
1,459.08 um (1.60:1) at (10.08, 11.34) in a die of 2,357.28 x 1,481.76 um.

Change-order revision
---------------------

The change-order revision adds a dominance rule to the accept decision, so
that leakage from a strong user cannot add a false code. A candidate is
rejected when its statistic falls below 1/256 (24 dB) of the statistic of the
burst's first accepted code. The base revision has no rule, and both revisions
are delivered. The change-order revision changes only ``u_select``. The
statistic unit brings the writes of its energy and statistic file (the entry
written and the value) out as a port, without changing its logic. Ports,
registers, number formats and the cycle schedule are those of the base
revision.

Rule as built
~~~~~~~~~~~~~

The rule is applied as an effective threshold. ``u_select`` holds a copy
``d`` (unsigned 16-bit, Q8.8) and a valid bit:

- When the statistic unit writes the statistic ``t1`` (Q24.8, as reported)
  of the code accepted in pass 0, ``u_select`` takes the copy
  ``d = min(floor(t1 / 256), 65535)`` from that write and sets the valid bit.
  That write comes once a burst, in the statistic sequence that follows the
  accept of pass 0. No other write loads the copy, so a burst whose pass 0
  rejects never has one.
- The valid bit is cleared by ``rst_n`` and in the swap cycle ``T0`` of every
  burst, so a burst never uses the copy of an earlier burst.
- While the valid bit is set, the threshold register that feeds the
  statistic unit holds ``thr_eff = max(thr[s][p], d)`` in place of
  ``thr[s][p]``. Without a valid copy, ``thr_eff = thr[s][p]``.

The strongest candidate ``w`` of pass ``p`` is then accepted exactly when

- ``256 * q * e_w > thr_eff * D``, compared as exact integers, and
- ``|S| < MAX_CODES``.

Both outcomes formed ahead of the decision use ``thr_eff`` in place of
``thr``. A candidate that beats ``thr[s][p]`` is therefore rejected by the
rule exactly when ``256 * q * e_w <= d * D``.

The rule as built differs from the stated rule in four ways, and the
testbench checks it as built:

- The compare is strict. A candidate with ``256 q e_w = d D`` is rejected,
  though its statistic is not below the floor.
- The copy is truncated. ``d`` lies up to one step of Q8.8 (1/256) below
  ``t1 / 256``, and a candidate between the two is accepted.
- ``t1`` is the reported statistic, rounded through the reciprocal of ``D``,
  and not the exact ratio ``q e / D`` of pass 0.
- The copy saturates. For every ``t1`` from 65,536 (raw ``2^24``, 48.2 dB) up,
  ``d`` is 65535 (255.996), so above that the floor stays at 255.996. A
  candidate between 255.996 and ``t1 / 256`` is then accepted, which is weaker
  than the stated rule.

The stated rule therefore holds, to within one step of the copy, only for
``t1`` below 65,536. The limit comes from the 16-bit Q8.8 threshold path of
the frozen base, and it is an open item of the change-order revision.

Examples of the copy:

==============================  ==========  ==========================================
t1 (raw Q24.8)                  d (raw)     floor
==============================  ==========  ==========================================
65,791 (256.996)                256         1.0, though t1/256 is 1.0039
65,536 (256.0)                  256         1.0, a candidate at exactly 1.0 is rejected
2^24 - 1 (65,535.996)           65,535      255.996
2^24 (65,536.0)                 65,535      255.996 (saturated)
2^28 (2^20 = 1,048,576.0)       65,535      255.996, though t1/256 is 4,096
==============================  ==========  ==========================================

Passes
~~~~~~

Pass 0 is judged by ``thr[s][0]`` alone. The rule applies from pass 1, which
is where the leakage of a strong user accepted in pass 0 enters.

The statistic of pass 0's accepted code is written before pass 1 first uses
its threshold. With ``R0`` the last read of pass 0, the statistic unit issues
the statistics in code order after the accept and writes that of code ``k`` in
cycle ``R0 + 26 + k``, so by ``R0 + 41`` at the latest. The statistic unit
uses the threshold only in its threshold products, and the first of pass 1 is
issued five cycles after the first candidate's energy, in cycle
``R0 + 32 + Ls`` (``R0 + 76`` with one lane, ``R0 + 54`` with two). No energy
of pass 1 is ready before ``R0 + 27 + Ls``, so the statistic issues of pass 0
are never delayed by it. From the last possible write to the first use there
are 35 cycles with one lane and 13 with two. The copy, its saturation and the
selection of ``thr_eff`` may take registered steps within that time, because
only the threshold products see the threshold register. The reference model
computes the statistics of a pass before it takes the next decision, and takes
the copy after the accept of pass 0, so it applies the rule from pass 1 in the
same way.

A simulation of the base RTL (commit ``437dd39``) on the worst case, printing
the statistic writes and the threshold products, showed these cycles with one
lane: the accept of pass 0 at ``R0 + 14``, statistic writes from ``R0 + 26``
to ``R0 + 41``, and the first threshold product of pass 1 at ``R0 + 76``.

Bursts
~~~~~~

The energies of a pass do not depend on any threshold. The passes of a burst
are therefore the same in both revisions up to the first pass that the rule
rejects. The accepted codes of the change-order revision are the first codes
of the base revision's list, and a burst is never longer than in the base
revision. When the rule ends a burst, the other codes keep the statistics of
that pass, and the noise estimate comes from it, as for any rejected pass.

- With no accepted code, pass 0 rejects, the copy is never loaded, and the
  result is that of the base revision.
- With one accepted code, the copy is loaded from it, and pass 1 is judged by
  ``thr_eff``. When pass 1 rejects, the result holds that one code.
- ``MAX_CODES`` limits the set as in the base revision, and the rule never
  admits a code that the limit refuses. With ``MAX_CODES`` 0 nothing is
  accepted and no copy is loaded. With ``MAX_CODES`` 1 the burst ends after
  pass 0, and the copy is loaded but never used. With ``MAX_CODES`` of 2 or
  more, the rule applies in passes 1 to ``MAX_CODES - 1``.

The burst length formula and the turnaround of 3 cycles hold unchanged for
the passes that a burst runs. The worst burst still accepts 16 codes when
every pass beats its effective threshold.
