# Olivine-CSD

Olivine-CSD is the blind code-set detector of a TD-SCDMA base-station receiver.
For each burst it takes the matched-filter outputs of both data fields and the
16 x 16 code correlation matrix, runs a greedy forward selection with a
rank-one Schur update per pass, and returns the active-code mask, a
likelihood-ratio statistic per code and a noise-variance estimate. It is one
flat block, `csd`, in IHP SG13G2 at 122.88 MHz, with seven SRAM macros and an
AHB-Lite register port on its own 100 MHz clock.

![Routed design](runs/csd_route.png)

The picture is the routed GDS of flow run 16 (flow of commit `dba8492`), drawn
with Metal2 to TopMetal1, macros in gray with their names. The seven SRAMs
line the core's edges with their pins toward the logic. `runs/csd_place.png`
shows the placement with the cells colored by unit and the `u_select` region.

The RTL was frozen at commit `14d8a86`. Every later RTL change needs a reason
from a report, a review or a failing test, and is listed in the
specification's RTL freeze section with it. The one change since is the
coefficient saturation of the correlation unit (commit `252f623`), for a
setup miss of run 14, proved equal by `make prove`. The outline stays the one
fixed at the freeze, from 53% starting utilization: a core of 2,337.12 x
1,459.08 um in a die of 2,357.28 x 1,481.76 um.

The design is not signed off. Run 16 rebuilt every stage from an empty build
folder (`runs/closure_run16.rst`). On its GDS the sign-off command passes
every check it ran but `rtl`: setup is met at the slow corner by 0.023 ns and
hold at the fast corner by 0.041 ns, and the electrical, antenna, placement,
grid, IR, LVS, equivalence, bench, coverage and mutant checks pass. Its DRC
finished on every deck with no marker, after the flow's DRC stage had routed
again the one net that held run 15's Metal2 notch. What is still open is listed in `signoff/pending` with its figure.
Two rows start with `tool:`: the command's `rtl` check leaves 25 merged and
31 moved registers without partner, among them registers of the same name on
both sides, and so finds 372 next states and 6 outputs unmatched. Its `equiv`
and `gatesim` checks pass, and no check of our own stands in for `rtl`.

The change-order revision (the dominance rule of the specification's
change-order section) is built by `make eco` as an ECO on the base revision's
final database, with its own sign-off configuration, `signoff/csd_eco.toml`
(`runs/eco_change_order.rst`). On run 16 it adds 149 cells, among them 17
tap buffers that keep the patch's long wires off the statistic unit's nets,
and moves none. The sign-off command, run with every check but DRC and rtl,
passes the frozen, equivalence, bench, electrical, antenna and routing
checks, and misses setup by 0.072 ns on 3 of the patch's own endpoints,
behind a tap buffer that drives the wire to the `u_select` region. Its DRC
has not finished on this build. The rule's range limit (the 16-bit copy
saturates for a first statistic from 65,536 up) is an open row in
`signoff/pending`. Release 1.0 waits for both revisions to pass through
`make signoff` from a clean checkout.

## Targets and results

Figures after routing come from the sign-off command on run 16
(`build/signoff/csd_main2` and, for DRC, `build/signoff/csd_drc2`, flow of
commit `dba8492`), at
the slow corner with maximum RC for setup and at every corner for hold, and
from our own checks on the same database.

| target | limit | result | from |
|---|---|---|---|
| main clock | 122.88 MHz (8.138 ns) | setup WNS +0.023 ns (func, slow) | sign-off `slack`, run 16 |
| hold | 0 at slow, typical and fast | met in both modes at every corner, worst +0.041 ns (fast) | sign-off `slack`, run 16 |
| worst burst | 6,600 cycles | 6,344 cycles | bench, `FIGURE burst_cycles`, run 16 sign-off |
| iteration turnaround | 9 cycles | 3 cycles | bench, `FIGURE turnaround_cycles`, run 16 sign-off |
| size | 1.5 x 62,000 synthesized cells | passes (`size`) | sign-off, run 16 |
| starting utilization | 53%, about 1.6:1 | 53%, core 2,337.12 x 1,459.08 um (1.60:1), 54 of 54 floorplan checks | `make check-floorplan`, run 16 |
| SRAM clock ahead of capture registers (R7) | every port | every port, by 0.11 to 0.36 ns to the earliest capture register | `make check-clocks`, run 16 |
| u_select leaves and reserve (R8) | at most 6 sinks, 0.5 ns | 6 sinks, 1.540 ns | `make check-clocks`, run 16 |
| routing | no overflow, no DRC marker | 0 overflow, 0 router violations | sign-off `routing`, run 16 |
| antennas | none | none | sign-off `antenna`, run 16 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner | sign-off `electrical`, run 16 |
| coverage | 90% of lines and branches | 99.5% and 99.1% | sign-off `coverage`, run 16 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 19 of 20 | sign-off `mutants`, run 16 |
| static IR drop | 3% per rail | 0.14% on VDD, 0.18% on VSS (TopMetal2 assumed at 100 um) | sign-off `ir`, run 16 |
| LVS | layout matches | passes | sign-off `lvs`, run 16 |
| DRC | no violation | none, every deck (7,846 s) | sign-off `drc`, run 16 (`build/signoff/csd_drc2`) |
| scan | every chain shifts | 8 chains, 7,099 flops | `scripts/scan_shift.py` on the final netlist, run 16 |

The change-order revision, from the sign-off command on `signoff/csd_eco.toml`
with every check but DRC and rtl (run 16, stage of this README's commit):

| target | limit | result | from |
|---|---|---|---|
| main clock | 122.88 MHz (8.138 ns) | setup WNS -0.072 ns on 3 of 14,901 endpoints, into the patch's `floor_value` | sign-off `slack` |
| hold | 0 at every corner | met, worst +0.041 ns (fast) | sign-off `slack` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner | sign-off `electrical` |
| worst burst | 6,600 cycles | 6,344 cycles | patched bench |
| iteration turnaround | 9 cycles | 3 cycles | patched bench |
| cells added | 150 | 149 | sign-off `goals` |
| cells moved | 200 | 0 | sign-off `goals` |
| frozen cells, clock tree and macros | unchanged | unchanged, clock nets at most 8 sinks, 17 tap buffers beside their drivers | sign-off `frozen`, `make eco-frozen` |
| static IR drop | 3% per rail | 0.14% on VDD, 0.18% on VSS | sign-off `ir` |
| LVS, antennas, routing, equivalence, gatesim | pass | pass | sign-off |
| DRC | no violation | not finished | |
| scan | every chain shifts | 8 chains, 7,119 flops | `scripts/scan_shift.py` on the change order's netlist |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin table, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, the generated cases (`tests/cases/`) and the saturation proof (`tests/formal/`) |
| `eco/` | change-order patches of the RTL, the model and the bench, and the change order's synthesis, ECO and final stages |
| `tb/` | top-level testbench and the four-state X-check bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | floorplan, clock tree and scan shift checks, X-check, IR feed points, layout pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with the slang front end, Verilator, Icarus Verilog
and the IHP SG13G2 PDK under `$PDK_ROOT`. Python 3.11 with pytest runs the
model tests. The scan shift check needs Icarus Verilog 13 or later first in
`PATH`, and KLayout's Python module (`$PYTHON_EXE`) draws the layout picture.

## Test command

    make ci

It runs the model tests, the saturation proof, the X-check, the sign-off command on the bench, its
coverage and its mutants (`signoff run signoff/csd.toml --only
lock,design,bench,coverage,mutants`), the flow through global placement with
the floorplan and scan check, and the early sign-off of the placed database.
`.ci/run` installs pytest and calls it.

`make signoff` builds every stage of the base revision to GDS and its
hand-off views, runs the sign-off command in full and then our own checks
(`make own-checks`: X-check, floorplan check, clock tree check and the scan
shift through every chain). It then builds the change-order revision (`make
eco`) on the base's final database with its views, runs the command on
`signoff/csd_eco.toml` and the change order's own checks (frozen cells and
clock leaves, and the scan shift of its netlist). Stage by stage: `make
synth`, `place`, `cts`, `grt`, `route`, `final`, `gds`, `views`, all under
`build/csd/`, and `make eco`, `eco-views` under `build/csd_eco/`. On run 16
the base flow took about two hours on 8 threads (45 minutes to detailed
routing, the rest in the three ECO rounds), the change order about 40
minutes on 4, and the sign-off's DRC about two and a half hours for each
revision, most of it in two decks (front end and latch-up).
