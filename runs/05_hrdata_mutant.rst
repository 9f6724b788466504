Run 05: hrdata between reads and mutant 15
==========================================

Mutant 15 of the default draw (``csd_regs``, ``hrdata[5]`` inverted where a
THR access is taken) survived runs 02 to 04. It inverts ``hrdata[5]`` from the
first wait state of every THR access, and after a THR write it stays inverted
until the next read. Every read still returns the right data. The interface
gave ``hrdata`` no value between reads, so the bench had nothing to compare
it with. Every figure below comes from ``signoff run signoff/csd.toml --only
NAME -j 3`` on the RTL of commit ``1568367`` with the bench of the working
tree, unless a line says otherwise.

What the RTL does
-----------------

In ``csd_regs.sv`` the register ``hrdata`` is cleared by ``hresetn`` and
loaded in two places. A register read loads it at the edge that samples its
address phase, which starts its single data-phase cycle. A THR read loads it
from the hold register at the edge that sees the acknowledge and raises
``hreadyout``, which starts the last cycle of its data phase. Both are reads
that end with OKAY. Writes, idle cycles and wait states take branches that
leave it alone. So do both ERROR paths: a bad transfer or a THR access while
CLK_READY is low, and a THR access that loses CLK_READY while it waits. A THR
read cut by ``rst_n`` after the clk side has answered completes with OKAY
and loads its data, since the acknowledge is tested ahead of CLK_READY.

We wrote this into the register section of the interface document as it
stands. ``hrdata`` takes a new value only in the last data-phase cycle of a
read that ends with OKAY, and holds it until the next one. It is zero while
``hresetn`` is asserted and until the first read after it.

The same document said that ``scan_out`` is low in functional mode. That is
true of the RTL, which ties it low, but the stitching step connects each
``scan_out`` to the last flop of its chain, so in the netlist it follows that
flop in every mode. The integration note now says that ``scan_out`` carries
no meaning in functional mode, and gives both cases.

Bench check
-----------

The bench now checks ``hrdata`` in every ``hclk`` cycle of every run. It
samples the ports 50 ps ahead of each rising ``hclk`` edge, when the inputs
driven at the falling edge and the outputs of the previous rising edge have
both settled. A read whose data phase has ``hreadyout`` high and ``hresp``
low completes in that cycle, and its ``hrdata`` becomes the expected value. In
every other cycle ``hrdata`` must equal the expected value, which is zero
while ``hresetn`` is low and until the first read after it. The check uses the ports alone and follows the data phases
from ``hsel``, ``htrans``, ``hwrite`` and ``hready``, so it also covers THR
accesses during the threshold copy and the reset trials of ``+test=ahb``.
Each run prints what it checked, for example ``+test=ahb``::

    hrdata held between reads: 217499 idle, 10311 write, 22331 read wait, 324 ERROR and 617 hresetn cycles, 5018 reads

Over the twelve runs, 557,334 cycles were checked (406,235 idle, 67,684 in a
write, 82,397 in read wait states, 324 in ERROR responses and 694 with
``hresetn`` low), next to 44,028 completed reads. The ERROR cycles all come
from ``+test=ahb``.

Results
-------

The sign-off checks::

    PASS  bench        16 of 16 items passed, 77 s
    figures: bench_burst_cycles=6344 bench_turnaround_cycles=3
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 490 s
    pass all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 15 is now caught in the first run, ``+test=none``, at the first THR
write of the power-up. The STATUS read that saw CLK_READY had left 0x100::

    15,all,caught,test=none,"rtl/csd_regs.sv:206: u_regs.hrdata[5] inverted in 'end else if (thr_select) begin', ..."
    BENCH FAIL hrdata is 0x00000120 in the data phase of a write at 166.65 ns, expected 0x00000100 from the read that completed at 156.65 ns

The other survivors are those of run 04 (all 9, 23 and 27, control 104), and
the readings given there still hold. Coverage did not move, because the new
check reads ports only.

Failing once
------------

Apart from the mutant run, we built a throwaway copy of the RTL outside the
repository, in which a plusarg picks one fault in ``csd_regs.sv``. Fault 15
is the mutant, fault 2 lets a register write load ``hrdata`` with the
register's value, fault 3 lets a read with an ERROR response load it, and
fault 4 lets a THR read that loses CLK_READY load the hold register. With no
fault the copy passed ``ahb``, ``workload`` and ``reset_clk``::

    +fault=15 +test=workload  BENCH FAIL hrdata is 0x00000120 in the data phase of a write at 166.65 ns, expected 0x00000100 from the read that completed at 156.65 ns
    +fault=2  +test=ahb       BENCH FAIL hrdata is 0x00000010 in the data phase of a write at 76.65 ns, expected 0x00000000 from hresetn
    +fault=3  +test=ahb       BENCH FAIL hrdata is 0x43534401 in an ERROR response at 46406.65 ns, expected 0x00000005 from the read that completed at 46376.65 ns
    +fault=4  +test=ahb       BENCH FAIL hrdata is 0x00005e5f in an ERROR response at 116426.65 ns, expected 0x00000005 from the read that completed at 116396.65 ns

The copy was built with the sign-off tool's Verilator command line and the
bench of the working tree. It is not part of the repository.

Before and after
----------------

"Before" is the bench of commit ``331b966`` on the same RTL, from the
working tree before this change. The mutant figures before are those of run
04, which ran that bench, because the draw was not run again before the
change.

==========================  ==========================  ==========================
check                       before                      after
==========================  ==========================  ==========================
bench                       16 of 16 items pass, 70 s   16 of 16 items pass, 77 s
bench, wall time of runs    17.2 s                      22.6 s
``+test=ahb`` wall time     7.6 s                       10.0 s
coverage, lines             913 of 918, 99.455%         913 of 918, 99.455%
coverage, branches          437 of 441, 99.093%         437 of 441, 99.093%
mutants, all                26 of 30 (run 04)           27 of 30
mutants, control            19 of 20 (run 04)           19 of 20
``hrdata`` between reads    not checked                 every ``hclk`` cycle of every run
==========================  ==========================  ==========================

What was not checked
--------------------

- The bench was not run on the netlists (``gatesim``). The check uses the
  ports and time alone. With ``hresetn`` low it expects zero at a sample that
  always lies after at least one ``hclk`` edge, which random starts allow.
- The bench has a single slave, so ``hready`` is ``hreadyout``. A bus on
  which another slave inserts wait states is not simulated. The RTL then
  samples no transfer, and the rule still holds by reading.
- The check compares nothing in the cycle in which a read completes. The
  value read there is checked by the read checks that were already in the
  bench, where the bench knows the value.
- The case runs have no ERROR response, so the 324 ERROR cycles come from
  ``+test=ahb`` alone.
- The draw was run with the default seed only.
