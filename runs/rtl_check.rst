The rtl check and synthesis
===========================

Up to run 16 the sign-off command's ``rtl`` check left 6 outputs
(``hrdata[16]`` and five more) and 372 of 7,091 register next states
unmatched, on run 14, 15 and 16 alike. The pending rows took this for a
fault of the command, because ``u_stat.round1[0..5]`` stood in its list as
"only in the RTL" and as "only in the final netlist" at once. We read
``points.txt`` of run 16 again and found three things that synthesis does to
the registers, each a real difference from the RTL's structure or its next
state. None is a fault of the command.

Causes
------

- ``memory_dff`` merged registers into ROM read ports. ``scale`` in
  ``csd_stat.sv`` is a case ROM of ``q_last``. Yosys made it a ROM, merged a
  copy of ``q_last`` into its read port and mapped the port back to 19
  registers named ``u_stat.scale``, which the RTL does not have. Every
  register that reads ``scale`` (``noise_high``, ``operand_b``) then had no
  partner's next state to match.
- The three-stage pipelines ``read_code`` and ``read_row`` of ``csd_corr.sv``
  are unpacked arrays. They became memories, and their mapped registers lost
  their names (``_221372_`` to ``_221377_``), which took ``coef_code``,
  ``operand_a``, ``pending`` and the Schur terms with them.
- ``fsm_detect`` took ``u_stat.recip_length`` for a state machine, since it
  loads only constants (the bit length of ``d_value``, 0 to 36).
  ``fsm_map`` then builds the next state for those 37 codes only, so a hold
  from codes 37 to 63 goes to 0. That is equal from reset but not from every
  start state, and the check compares from every start state. A ``sat`` run
  on ``csd_stat`` alone with ``recip_length`` = 63 and ``stat_run`` = 0 proves
  the hold before ``fsm`` and fails after it. ``opt_dff`` then finds a
  synchronous reset in the mapped logic, which is the ``$_SDFF_PN0_`` without
  enable in the netlist, and ``fsm_map`` leaves the old register behind as six
  unnamed flops.

Fix
---

``flow/synth_canonicalize.tcl`` runs as ORFS's canonicalize hook, ahead of
``synth``. It maps processes, ROMs and memories to logic and registers before
``memory_dff`` can merge anything into a read port, and sets
``fsm_encoding`` to ``none`` on every wire, so that no register is recoded.
No other register of the design was detected as a state machine.

On the synthesized database (scan stage only, ``--only rtl``):

==============================  ================  ================  ================
                                run 16 synthesis  ROMs and arrays   and no FSM
==============================  ================  ================  ================
rtl check                       4 of 6 items      5 of 6 items      7 of 7 items
outputs unmatched               6                 0                 0
next states unmatched           372 of 7,091      6 of 7,119        0 of 7,113
points undecided                66                71                31
registers (scan flops)          7,099             7,080             7,074
cells, top module               117,757           117,409           117,404
chip area, top module (um2)     2,365,399         2,348,111         2,378,535
run time of the check           1,026 s           212 s             176 s
==============================  ================  ================  ================

The area of the last column is 1.3% above the middle one, nearly all in
buffers (``sg13g2_buf_8`` from 10,223 to 11,536), with the logic cells
unchanged. ``u_select``, which neither setting touches, moved by a few cells
too, so we take it as the mapper's response to a renumbered netlist.

The 31 undecided points are bits of ``u_stat.product``, a multiplier, which
the check settles by random runs (none differed in 64 runs of 20,000
cycles). The cell count of ``u_select`` and the change order's count of
249 patched cells are as before.

The flow from this synthesis on is run 17, the first full ``make signoff``
from a clean checkout. Timing after synthesis was not checked before it
started, so its closure is that run's result.
