Run 02: bench and mutants at one lane
=====================================

``signoff run signoff/csd.toml --only lock,design,bench,mutants`` on commit
``b402ec3`` (one lane). The eleven bench runs pass in 26 s together, and print
``FIGURE burst_cycles 6344`` and ``FIGURE turnaround_cycles 3``::

    PASS  bench        15 of 15 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 236 s
    figures: bench_burst_cycles=6344 bench_turnaround_cycles=3

The first draw at one lane caught 25 of 30 mutants (83%, under the bar of
85%). One survivor broke the D = 0 branch of the statistic unit, which no
burst reached with a non-saturated statistic. The random case gained a burst
with one weak code and fifteen silent ones, and the draw then caught 26 of 30
(87%) and 17 of 20 in control logic (85%).

=========================  ======  ======
draw                       all     control
=========================  ======  ======
before the lone-code burst 25/30   17/20
after                      26/30   17/20
=========================  ======  ======

Survivors
---------

Each survivor was read. None was answered with a new test yet. The ones we
judge to change no port behaviour are marked so, without a proof.

==========================================================  ==================================================================
survivor                                                    reading
==========================================================  ==================================================================
csd_sram_2p512: ``~b_write`` stuck at 1 in the read flag    After a write the capture register reloads the last read data, which it already holds. No port change.
csd_regs: ``hrdata[5]`` inverted while a THR access waits   hrdata changes during wait states only, where AHB-Lite gives it no meaning. The bench does not check hrdata there.
csd_lane: pivot word 6 of field 2 compared on port A        That word is fetched on port B with one lane, so the compare on port A appears unused. Not proved.
csd_loader: discard flag as the condition for mf_header     The header flag is a don't-care while a long frame is discarded, and the last beat sets it again. No port change.
csd_select: ``sweep_valid`` stuck at 1 in candidate_end     Not analysed yet.
csd_sram_2p512: read flag stuck at 1 for the capture enable Same as the first row.
csd_select: accept term inverted in the order register      The nibble of pass i is then written in every cycle of that pass but the decision, and the winner is stable over the cycle before the decision, so it ends with the right code. The nibble of a last, rejecting pass must stay zero, and it did in every run, which we have not explained. Not proved.
==========================================================  ==================================================================
