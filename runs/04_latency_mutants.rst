Run 04: crossing latencies and the mutant survivors
===================================================

The interface gave THR wait states of 5 to 8 ``hclk`` cycles for a write and
9 to 10 for a read, and gave no figure for CFG or for events. A scratch bench
of run 03 had counted reads of 8, 10 and 11. We derived the bounds again from
``csd_regs.sv`` and ``csd_sync.sv`` and put them, with the derivation, into
the crossing latencies section of the interface document. The testbench now
checks them on every THR access of every run, on ``irq`` in every run, and in
new STATUS, CFG and copy sweeps of ``+test=ahb``. Every figure below comes
from ``signoff run signoff/csd.toml --only NAME -j 3`` on the RTL of commit
``9148145`` with the bench of the working tree, unless a line says otherwise.

Cause
-----

The old figures left out two things. A read takes three more ``clk`` cycles
than a write on the clk side (macro, capture register, hold register), so an
isolated read always waits 8 cycles and never 9 or 10. An access that follows
another THR access closely also waits for the return half of the previous
handshake, which adds up to 3 cycles (10 to 11 for a read, 7 to 9 for a
write). The bench reads the table back to back, which is where 10 and 11 came
from.

Before writing the bench checks we stepped an edge-by-edge model of the
three crossings over the ``clk`` phase in steps of a few picoseconds. It gave the same bounds
as the derivation, including the copy maximum of 13 more cycles and the CFG
range of ``clk`` edges 4 to 15. The model ran from our build folder and is not
part of the repository.

Bench checks
------------

- Every THR access counts its data-phase cycles with ``hreadyout`` low. The
  bound follows from the idle cycles ``g`` since the last THR data phase, and
  rises by 13 where the data phase overlaps ``T0 + 2`` to ``T0 + 17``. The
  bench finds ``T0`` from the ports: both readies rise together in
  ``T0 + 1`` and at no other time outside the release of ``rst_n``. An access
  that ends with ERROR or ABORT, or during which a reset is asserted, is
  exempt and counted.
- ``irq`` is checked in every run, in ``hclk`` edges after the ``clk`` edge
  that takes the beat, for every event that meets nothing else: no reset
  within 300 ns, no CTRL or STATUS write from 20 ns before, its enable set, no
  other event from 160 ns before to three cycles after, and ``irq`` low when
  the beat is taken. The others are counted by reason.
- ``+test=ahb`` reads STATUS in every ``hclk`` cycle while one event is
  released, so the edge that sets the bit is seen: 20 DONE, 12 MF_FRAME_ERR,
  12 CM_FRAME_ERR, 12 CM_FRAME_ERR 0 to 11 cycles behind an MF_FRAME_ERR
  (crossing busy) and 10 PAIR_ERR. There ``irq`` must rise one edge after the
  STATUS bit.
- ``+test=ahb`` writes CFG from 16 to 0 against a burst whose record shows
  which value it took (a code passes at thresholds of 0 when MAX_CODES is not
  0). The write lands in the first cycle after ``hresetn`` (20 trials, the
  shortest path), in the second (40 trials, the longest) or at a free-running
  phase of the mirror (12 trials). ``T0`` at ``clk`` edge 15 or later after
  the write must take the new value, and at edge 3 or earlier the old one.
- ``+test=ahb`` runs 80 bursts with 12 THR accesses back to back around each
  ``T0``, so that some meet the threshold copy.

Results
-------

The sign-off bench check::

    PASS  bench        16 of 16 items passed, 67 s
    figures: bench_burst_cycles=6344 bench_turnaround_cycles=3

The ``ahb`` run prints::

    THR wait states: write alone 92 (5 to 6), write behind a THR access 907 (7 to 9), write meeting the copy 60 (6 to 22),
    read alone 91 (8 to 8), read behind a THR access 1920 (10 to 11), read meeting the copy 57 (8 to 24), 77 exempt (reset or ERROR)
    Event sweeps (hclk edges to STATUS): DONE 3 to 4, MF_FRAME_ERR 4 to 5, CM_FRAME_ERR 4 to 5, PAIR_ERR 5 to 6, behind another event 5 to 14
    CFG family 0: new value taken 12 times, from clk edge 4; old value kept 8 times, up to clk edge 4
    CFG family 1: new value taken 24 times, from clk edge 14; old value kept 16 times, up to clk edge 14
    CFG family 2: new value taken 7 times, from clk edge 4; old value kept 5 times, up to clk edge 8

The table sums the twelve runs. The case runs add the alone and back-to-back
rows of the table read-back and programming, one copy meeting (``thr_cfg``,
14 cycles) and most of the ``irq`` rows.

====================================  =========  ==========  ===================
measure                               bound      seen        accesses or trials
====================================  =========  ==========  ===================
THR write, ``g`` of 3 or more         5 to 6     5 to 6      127
THR write, ``g`` below 3              5 to 9     7 to 9      6,528
THR write meeting the copy            up to 22   6 to 22     61
THR read, ``g`` of 3 or more          8          8           102
THR read, ``g`` below 3               8 to 11    10 to 11    7,541
THR read meeting the copy             up to 24   8 to 24     57
DONE, STATUS edge                     3 to 4     3 to 4      20
MF_FRAME_ERR, CM_FRAME_ERR, STATUS    4 to 5     4 to 5      24
PAIR_ERR, STATUS edge                 5 to 6     5 to 6      10
CM_FRAME_ERR behind MF_FRAME_ERR      4 to 14    5 to 14     12
``irq``, DONE                         4 to 5     4 to 5      90
``irq``, framing errors               5 to 6     5 to 6      35
``irq``, PAIR_ERR                     6 to 7     6 to 7      15
CFG, first ``clk`` edge with new      4 to 15    4 to 15     72
====================================  =========  ==========  ===================

The CFG row reads from the trials. The new value was taken from edge 4 (write
in the first cycle after ``hresetn``), and the old one was kept up to edge 14
(write in the second cycle), so the engine could take a write from edge 4 at
the earliest and from edge 15 at the latest. ``irq`` was not observable for 278
events (4 reset, 46 register write, 112 disabled, 18 crossing busy, 98
``irq`` already high) and 77 THR accesses were exempt, all in the ``ahb`` run
(reset crossing trials and THR accesses during ``rst_n``).

Each new check failed once with its bound tightened by one, in a throwaway
copy of the bench that reads the bounds from plusargs. The copy gives the
STATUS sweep its own ``SWEEP_EVENT_MIN`` and ``SWEEP_EVENT_MAX``, so that it
can be tried apart from the ``irq`` check, and ``IRQ_AFTER_STATUS`` for the
one-edge rule of the sweep. The two ``+test=workload`` lines check ``irq``,
the others ran ``+test=ahb``::

    +THR_WRITE_MIN=6     BENCH FAIL THR write of word 0 waited 5 cycles, bounds 6 to 6 (1016 cycles after the last THR access)
    +THR_WRITE_MAX=5     BENCH FAIL THR write of word 52 waited 6 cycles, bounds 5 to 5 (13 cycles after the last THR access)
    +THR_READ_MIN=9      BENCH FAIL THR read of word 7 waited 8 cycles, bounds 9 to 8 (433 cycles after the last THR access)
    +THR_READ_MAX=7      BENCH FAIL THR read of word 7 waited 8 cycles, bounds 8 to 7 (433 cycles after the last THR access)
    +THR_RETURN_MIN=3    BENCH FAIL THR write of word 1 waited 7 cycles, bounds 8 to 9 (0 cycles after the last THR access)
    +THR_RETURN_MAX=2    BENCH FAIL THR read of word 1 waited 11 cycles, bounds 10 to 10 (0 cycles after the last THR access)
    +THR_COPY_MORE=12    BENCH FAIL THR write of word 488 waited 22 cycles, bounds 7 to 21 (0 cycles after the last THR access, meeting the copy)
    +SWEEP_EVENT_MIN=3   BENCH FAIL STATUS bit 0 set 3 hclk edges after the beat was taken at 577606.758 ns, bounds 4 to 4
    +SWEEP_EVENT_MAX=2   BENCH FAIL STATUS bit 0 set 4 hclk edges after the beat was taken at 567540.052 ns, bounds 3 to 3
    +EVENT_BUSY_MORE=8   BENCH FAIL STATUS bit 2 set 14 hclk edges after the beat was taken at 786851.014 ns, bounds 4 to 13 behind another event
    +IRQ_AFTER_STATUS=2  BENCH FAIL irq rose 5 hclk edges after the beat taken at 567540.052 ns, STATUS bit 0 after 4
    +CFG_EDGES_MIN=5     BENCH FAIL CFG write taken by a T0 at clk edge 4 after it (28.014 ns), bound 5
    +CFG_EDGES_MAX=14    BENCH FAIL CFG write not taken by a T0 at clk edge 14 after it (111.340 ns), bound 14
    +EVENT_MIN=3         BENCH FAIL irq rose 4 hclk edges after event 5 (STATUS bit 0) taken at 212576.768 ns, bounds 5 to 5
    +EVENT_MAX=2         BENCH FAIL irq not high 4 hclk edges after event 0 (STATUS bit 0) taken at 53975.286 ns
    +period_ns=10.0      BENCH FAIL latency bounds hold for a clk period of 8.138 ns, not 10.000

The same copy with no plusargs passed ``ahb`` and ``workload``.

Mutants
-------

The draw is the default one. The RTL change of commit ``e12c97b`` in
``csd_corr.sv`` renumbered two mutants of run 03 (24 and 28 are now 23 and
27), and the survivors are the same five changes::

    PASS  mutants      2 of 2 items passed, 478 s
    pass all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

We applied each survivor in a throwaway copy of the RTL, with the same
change at the same instance, ran all twelve runs and compared every output
port, sampled after each edge of its clock, against the unchanged RTL. A
counter in the copy showed how often each changed term differs from the
RTL's.

=========================================================  =============================================================
survivor                                                   reading
=========================================================  =============================================================
all 9: ``csd_sram_2p512``, ``~b_write`` stuck at 1 in      The capture register also loads after a write of
``b_read_q`` of ``u_res_f1_a``                             ``u_res_f1_a`` port B (41,316 cycles over the runs), but the
                                                           macro model holds DOUT through a write, so it reloads what it
                                                           holds. No port differs in any run.
control 104: ``csd_sram_2p512``, capture enable stuck at   ``u_res_f1_b`` port B loads DOUT in every cycle (734,713
1 (port B of ``u_res_f1_b``)                               cycles more than the RTL), and DOUT changes only at a read. No
                                                           port differs.
all 15: ``csd_regs``, ``hrdata[5]`` inverted where a THR   A port shows it: ``hrdata[5]`` is inverted during the wait
access is taken                                            states of every THR access and after a THR write until the
                                                           next read (1,024 cycles in each case run, 3,316 in ``ahb``).
                                                           Every read returns the right data. AHB-Lite gives HRDATA no
                                                           meaning in those cycles and the interface says nothing of it,
                                                           so no test was added.
all 23: ``csd_lane``, bit 4 of the port A word inverted    The compare sees word 0 or 2 only when ``fetch_a_pipe[1]`` is
in the compare for field 2, word 6                         high, so the inverted word is 16 or 18, and it never equals 6.
                                                           The term is the same as the RTL's in every cycle.
all 27: ``csd_loader``, ``mf_discard`` stuck at 0 in the   ``mf_header`` toggles while a long frame is discarded (3
next state of ``mf_header``                                cycles, in ``framing``), every use of it is gated by
                                                           ``~mf_discard``, and the last beat sets it again. No port
                                                           differs.
=========================================================  =============================================================

No survivor of the default draw reaches a port in a cycle where the
interface or AHB-Lite gives the port a meaning, so none gained a test.

Before and after
----------------

"Before" is the bench of commit ``9148145`` on the same RTL, from a clean
export of the commit. The mutant figures before are those of run 03, on the
RTL ahead of the ``csd_corr.sv`` change, because the draw was run once.

==========================  ==========================  ==========================
check                       before                      after
==========================  ==========================  ==========================
bench                       16 of 16 runs pass, 45 s    16 of 16 runs pass, 67 s
coverage, lines             913 of 918, 99.455%         913 of 918, 99.455%
coverage, branches          437 of 441, 99.093%         437 of 441, 99.093%
mutants, all                26 of 30 (run 03)           26 of 30
mutants, control            19 of 20 (run 03)           19 of 20
latency checks              none                        every THR access, ``irq`` in every run, 4 sweeps
``+test=ahb`` wall time     2.1 s                       6.5 to 8.6 s
==========================  ==========================  ==========================

What was not checked
--------------------

- The bounds hold for ``clk`` at 8.138 ns and ``hclk`` at 10 ns only, and the
  bench fails at any other ``+period_ns``.
- The RTL has no metastability. The bounds take a synchronizer edge that
  comes just after a change as either the first edge or the next, which covers
  both ways a real flop can resolve, but no simulation shows it.
- In the case runs CFG is only seen through the 100-cycle rule of the cases,
  where ``T0`` lies far beyond edge 15. The CFG bound is measured in the
  ``ahb`` sweep alone.
- A busy crossing was measured for CM_FRAME_ERR behind MF_FRAME_ERR only. DONE
  and PAIR_ERR behind another event, and ``irq`` behind a busy crossing, are
  not measured (``irq`` is then already high).
- The bench was not run on the netlists (``gatesim``). Its new checks use the
  ports and time alone.
- The edge-by-edge model is not in the repository, so the derivation in the
  interface document stands on its text and on the bench.
