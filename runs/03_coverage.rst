Run 03: coverage and mutant survivors at RTL freeze
====================================================

We measured the code coverage of the bench on the frozen RTL, answered the
mutant survivors of run 02 that a test can reach, and added a twelfth run,
``+test=pass_end``. Every figure below comes from ``signoff run
signoff/csd.toml --only NAME -j 4`` on the RTL of commit ``4e88445``. "Before"
is the bench of that commit, measured on the same RTL from a clean export of
the commit. "After" is the bench in the working tree.

Coverage
--------

The bench was already far above the bar of 90% before this work. The one
branch that a port reaches and no run took was the ``test_mode`` arm of the
reset synchronizer, which the ``ahb`` run now takes::

    pass lines 99.455 % (at least 90), 913 of 918 covered
    pass branches 99.093 % (at least 90), 437 of 441 covered
    fail pending/* nothing fails under the pending row csd:coverage: remove the row

========  ===============  ===============
measure   before           after
========  ===============  ===============
lines     913/918, 99.5%   913/918, 99.5%
branches  436/441, 98.9%   437/441, 99.1%
========  ===============  ===============

The check still fails, but only on its ``pending/*`` item. ``signoff/pending``
lists ``csd:coverage`` as not run yet, and the tool asks for a row under which
nothing fails to be removed. The row must be taken out of ``signoff/pending``.

The points left in ``uncovered.txt`` cannot be reached from the ports:

- ``csd_corr.sv:100`` (else). ``ROW_HEAD`` would stay in place only if
  ``member`` held no row but ``row_next`` while ``row_left`` still held
  another. ``row_left`` is a subset of ``member`` (both load ``candidates``
  and ``row_left`` only loses bits), so one of the two arms above is always
  taken.
- ``csd_corr.sv:109`` and ``csd_corr.sv:139`` (``default``). ``step`` is reset
  to ``IDLE`` and is only ever assigned one of the five named states.
- ``csd_sram_2p256.sv:68`` (``if (b_read_q)``, lines 68 and 69). Port B of
  both correlation macros is tied to write in ``csd.sv``, so it never reads.

We added no ``[[coverage.exclude]]``. The figures pass without one.

Mutants
-------

We ran the default draw (the one of run 02) and the draws of ``--seed 1``, 2
and 3, to look for holes that the default draw does not reach. The bar is 26
of 30 over all modules and 14 of 20 in control logic. Only the default draw
counts for sign-off.

==============  =======  =======  =======  =======
draw            all,     control, all,     control,
                before   before   after    after
==============  =======  =======  =======  =======
default         26/30    17/20    26/30    19/20
``--seed 1``    25/30    15/20    25/30    16/20
``--seed 2``    28/30    18/20    29/30    18/20
``--seed 3``    28/30    18/20    30/30    18/20
==============  =======  =======  =======  =======

The ``--seed 1`` draw stays one under the bar over all modules, before and
after. Its five survivors there are listed below, and we read every one of
them as changing no port.

The default draw after this work reports::

    pass all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Tests added
~~~~~~~~~~~

- ``+test=pass_end`` (new case ``tests/cases/pass_end``). An ``rst_n`` pulse
  starts in the last candidate read of pass 1. The selection controller then
  holds ``sweep_symbol`` at 21 in field 2 with one candidate left, and the
  mutant with ``sweep_valid`` stuck at 1 in ``candidate_end`` (default draw,
  control 90) restarts the tail every cycle and never ends the next burst. Five
  bursts then stop at set sizes 10 to 14, because their sectors have
  thresholds of 0 up to that pass and 0xFFFF from it. This answers the order
  register survivor of run 02 (control 107). That mutant writes the nibble of
  pass 10 only, in every cycle of that pass but an accepting decision. No case
  ended a burst at 10 codes, so the rejected winner never reached the record,
  which is why the nibble of a last, rejecting pass always read zero in run 02.
- ``+test=ahb`` gained an ``rst_n`` pulse in test mode. The readies must rise
  one cycle after ``rst_n`` instead of three (the two synchronizer stages are
  bypassed), and a THR write and read-back and the DONE of a burst must still
  cross. This takes the uncovered branch and catches ``--seed 2`` all 9 and
  ``--seed 3`` all 13, where the bypass arm of the ``hresetn`` or threshold
  reset synchronizer holds the crossings or the threshold port in reset.
- Every ``hresetn`` pulse in every run now checks that ``irq`` is low half a
  nanosecond after the assertion, before any ``hclk`` edge, because the
  reset asserts asynchronously. The ``ahb`` run adds a pulse while ``irq`` is
  high. This catches ``--seed 1`` control 111, where ``irq`` loses its reset
  and falls only at the next ``hclk`` edge.
- ``+test=ahb`` gained an ``rst_n`` pulse two cycles into the threshold copy of
  a burst, followed by a THR write and read-back. A copy that was cut must
  leave the threshold port to AHB. This catches ``--seed 2`` all 24, where
  ``thr_read`` loses its reset and the engine keeps the port until the next
  burst. The bench had caught it before only from an all-ones start.
- ``+test=framing`` gained stray mf frames at the distances 2, 4, 8, 16, 32
  and 64, so that a stuck bit of the burst-number compare pairs wrong frames
  (``--seed 3`` all 27, bit 6 stuck at 0).
- ``tests/test_model.py`` checks that the cases end bursts at every set size
  from 0 to 16, and that every expected record has zero order nibbles above
  its count.

Survivors
~~~~~~~~~

None of the survivors below changes a port in a cycle where the interface
gives the port a meaning, as far as we can see. None was proved by the tool.

=========================================================  ======================================================================
survivor                                                   reading
=========================================================  ======================================================================
default all 9, control 104: ``csd_sram_2p512``, the read   The macro model holds DOUT through a write, so the capture register
flag or the capture enable stuck at 1 (port B)             reloads the value it already holds. Not testable.
``--seed 2`` all 10: ``csd_sram_2p256``, ``a_read_q``      The same, on port A of a correlation macro.
stuck at 1
default all 15: ``csd_regs``, ``hrdata[5]`` inverted when  ``hrdata`` differs only in the wait states of a THR access and after a
a THR access is taken                                      THR write until the next read. AHB-Lite gives HRDATA no meaning there,
                                                           and the interface does not say that it holds, so the bench does not
                                                           check it.
default all 24: ``csd_lane``, bit 4 of the port A word     Port A delivers pivot words 0 and 2 only, so the inverted word number
inverted in the compare of field 2, word 6                 is 16 or 18 and never 6. Not testable.
default all 28: ``csd_loader``, ``mf_discard`` stuck at 0  ``mf_header`` toggles while a long frame is discarded, but every use of
in the next state of ``mf_header``                         it is gated by ``~mf_discard`` and the last beat sets it again. Not
                                                           testable.
``--seed 2`` control 93: ``csd_corr``, ``busy`` stuck at   The correlation data clock runs free. Every register on it is loaded
1                                                          again before its value is used, and the writes are gated by ``b_en``.
``--seed 2`` control 104: ``csd_corr``, ``divide_run``     A division cut by ``rst_n`` completes and writes a mantissa, which the
without reset                                              next burst rewrites long before its first use.
``--seed 1`` all 3: ``csd.sv``, port A enable of          Port A of the active field 1 macro then reads in every cycle. The lane
``u_res_f0_a`` stuck at 1 while it is active               takes its read data only in sweep stages and fetch steps, where the
                                                           enable is high anyway. Not testable.
``--seed 1`` all 14: ``csd_lane``, ``fetch_b_pipe``        As ``--seed 3`` control 96, for field 1, word 21.
stuck at 1 for field 1, word 21
``--seed 1`` all 17: ``csd_corr``, ``step[0]`` stuck at 1  The last column read also loads ``row_word``, but the row head that
in ``step == ROW_HEAD`` for ``head_pipe``                  follows loads it again before the first entry uses it. Not testable.
``--seed 1`` all 19: ``csd_stat``, ``test_last`` set to 1  ``test_last`` is loaded at R+13 and used by the decision at R+14 only,
where it should hold                                       so the hold path is never seen. Not testable.
``--seed 1`` all 25: ``csd_loader``, ``~mf_header`` stuck  The header beat is written into the shadow macro at the address where
at 1 in ``res_write``                                      the last frame stopped, and every good frame writes all 352 words
                                                           after its header. Not testable.
``--seed 1`` control 99: ``csd_select``, ``corr_init``     The flop loads ``swap``, which is low in reset, so it differs only
without reset                                              until the first edge in reset, while the correlation unit is held.
``--seed 1`` control 100: ``csd_regs``, ``~thr_request``   The held THR address, direction and data reload while the request is
stuck at 1 in ``thr_issue``                                up, with the same values, because AHB-Lite holds HWDATA through the
                                                           wait states of a write.
``--seed 1`` control 105: ``csd_corr``, ``busy`` stuck at  As ``--seed 2`` control 93.
1 (``read_op[2]`` term)
``--seed 1`` control 109: ``csd_sram_2p512``, capture      As default all 9.
enable stuck at 1 (port B of ``u_res_f1_a``)
``--seed 3`` control 94: ``csd_select``, ``sweep_update``  ``pass`` does not change during a sweep, so reloading ``pass != 0`` in
loaded in every cycle but the launch                       every other cycle gives the launch value. Not testable.
``--seed 3`` control 96: ``csd_lane``, ``fetch_b_pipe``    The port B word number reaches 8 only in the fetch step that loads
stuck at 1 for field 2, word 8                             word 8, and rests at 22 outside a fetch.
=========================================================  ======================================================================

Run times
---------

Each run stays far inside the 40 s limit of ``design.json``, which we left
unchanged. The bench check took 38 s in all, most of it for the Verilator
build. Times are the wall time that Verilator reports for each run of the
sign-off bench check, on the shared machine::

    ahb 2.1 s, workload 1.0 s, worst 0.8 s, none 0.5 s, random 1.4 s, short_burst 0.9 s,
    framing 1.0 s, backpressure 1.1 s, reset_clk 0.8 s, thr_cfg 0.8 s, reset_ahb 1.1 s, pass_end 1.1 s

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 38 s
    figures: bench_burst_cycles=6344 bench_turnaround_cycles=3

What was not checked
--------------------

- ``LANES = 2`` has no run. Every case is made for one lane.
- ``hresetn`` is not pulsed in test mode, and scan shift is outside this
  bench.
- ``hrdata`` outside the last cycle of a read data phase is not checked
  (default all 15).
- The readies one cycle after ``rst_n`` in test mode follow from the
  specification's rule of ``r + 3`` less the two bypassed stages. The
  specification does not state the test-mode cycle itself.
- The bench puts no bound on the THR wait states. The interface gives 5 to 8
  ``hclk`` cycles for a write and 9 to 10 for a read. A scratch copy of the
  bench that printed them counted 5 to 8 wait states on writes, as documented,
  but 8, 10 and 11 on reads outside a threshold copy (``ahb``, ``workload`` and
  ``thr_cfg`` runs). The RTL or the interface document must be corrected
  before such a bound can go into the bench.
- A ``--seed 2`` draw ended in ERROR once, because the case files were
  rewritten while it ran. The rerun, on unchanged files, is the one above.
