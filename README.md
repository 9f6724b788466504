# Olivine-CSD

Olivine-CSD is the blind code-set detector of a TD-SCDMA base-station receiver.
For each burst it takes the matched-filter outputs of both data fields and the
16 x 16 code correlation matrix, runs a greedy forward selection with a
rank-one Schur update per pass, and returns the active-code mask, a
likelihood-ratio statistic per code and a noise-variance estimate. It is one
flat block, `csd`, in IHP SG13G2 at 122.88 MHz, with seven SRAM macros and an
AHB-Lite register port on its own 100 MHz clock.

![Routed design](runs/csd_route.png)

The picture is the routed GDS of flow run 17 (`make signoff` at commit
`7b6aa3d`), drawn with Metal2 to TopMetal1, macros in gray with their names.
The seven SRAMs line the core's edges with their pins toward the logic.
`runs/csd_place.png` shows the same run's placement with the cells colored by
unit and the `u_select` region.

The RTL was frozen at commit `14d8a86`. Every later RTL change needs a reason
from a report, a review or a failing test, and is listed in the
specification's RTL freeze section with it. The one change since is the
coefficient saturation of the correlation unit (commit `252f623`), for a
setup miss of run 14, proved equal by `make prove`. The outline stays the one
fixed at the freeze, from 53% starting utilization: a core of 2,337.12 x
1,459.08 um in a die of 2,357.28 x 1,481.76 um.

The base revision is signed off. Run 17 (`runs/signoff_run17.rst`) ran `make
signoff` from an empty build folder, and the sign-off command gave `SIGNOFF
PASS csd` with every check passed, DRC on every deck among them, and our own
checks passed. Its synthesis maps ROMs and register arrays to logic before
Yosys merges registers into their read ports, and extracts no state machine,
so that the `rtl` check pairs every register (`runs/rtl_check.rst`). Run 17
started at commit `63ea517` and stopped in the DRC stage, whose list named a
net of the older netlist; it resumed at `7b6aa3d`, which changes only that
stage. The lock check needs `../shared/lock` and was run on its own in the
working repository (it passes).

The change-order revision (the dominance rule of the specification's
change-order section) is built by `make eco` as an ECO on the base revision's
final database, with its own sign-off configuration, `signoff/csd_eco.toml`
(`runs/eco_change_order.rst`). A post-route stage repairs the routed patch on
its own extraction, by moving tap buffers up the base buffer chains that they
hang on and by sizing patch cells. In run 17 every check of the change
order that had finished when this README was written passed (setup +0.022
ns at slow on a base path, frozen, rtl, equivalence, gate simulation, LVS,
IR, antennas, routing, bench, coverage and mutants), and its DRC was still
running, so the change order is not signed off yet. The rule's range limit (the
16-bit copy saturates for a first statistic from 65,536 up) is the one open
row in `signoff/pending`.

## Targets and results

Figures after routing come from the sign-off command in run 17
(`build/signoff/csd` and `build/signoff/csd_eco` of the run's clone, flow of
commit `7b6aa3d`), at the slow corner with maximum RC for setup and at every
corner for hold, and from our own checks on the same databases.

| target | limit | result | from |
|---|---|---|---|
| main clock | 122.88 MHz (8.138 ns) | setup WNS +0.022 ns (func, slow) | sign-off `slack`, run 17 |
| hold | 0 at slow, typical and fast | met in both modes at every corner, worst +0.039 ns (fast) | sign-off `slack`, run 17 |
| worst burst | 6,600 cycles | 6,344 cycles | bench, `FIGURE burst_cycles`, run 17 sign-off |
| iteration turnaround | 9 cycles | 3 cycles | bench, `FIGURE turnaround_cycles`, run 17 sign-off |
| size | 1.5 x 62,000 synthesized cells | passes (`size`), 120,126 cells | sign-off, run 17 |
| starting utilization | 53%, about 1.6:1 | 53%, core 2,337.12 x 1,459.08 um (1.60:1), 54 of 54 floorplan checks | `make check-floorplan`, run 17 |
| SRAM clock ahead of capture registers (R7) | every port | every port | `make check-clocks`, run 17 |
| u_select leaves and reserve (R8) | at most 6 sinks, 0.5 ns | passes, 0.954 ns | `make check-clocks`, run 17 |
| routing | no overflow, no DRC marker | 0 overflow, 0 router violations | sign-off `routing`, run 17 |
| antennas | none | none | sign-off `antenna`, run 17 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner | sign-off `electrical`, run 17 |
| coverage | 90% of lines and branches | 99.5% and 99.1% | sign-off `coverage`, run 17 |
| mutants | 85% of 30, 70% of 20 in control | 90% and 95% | sign-off `mutants`, run 17 |
| static IR drop | 3% per rail | 0.16% worst (TopMetal2 assumed at 100 um) | sign-off `ir`, run 17 |
| LVS | layout matches | passes | sign-off `lvs`, run 17 |
| DRC | no violation | none, every deck (7,006 s) | sign-off `drc`, run 17 |
| rtl, equivalence, gate simulation | pass | pass | sign-off `rtl`, `equiv`, `gatesim`, run 17 |
| scan | every chain shifts | 8 chains, 7,074 flops | `scripts/scan_shift.py` on the final netlist, run 17 |

The change-order revision, from the sign-off command on `signoff/csd_eco.toml`
in run 17 (checks finished by the time of this README):

| target | limit | result | from |
|---|---|---|---|
| main clock | 122.88 MHz (8.138 ns) | setup WNS +0.022 ns (func, slow), no patch endpoint among the 20 worst | sign-off `slack` |
| hold | 0 at every corner | met, worst +0.039 ns (fast) | sign-off `slack` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner | sign-off `electrical` |
| worst burst, turnaround | 6,600 and 9 cycles | passes on the patched bench | sign-off `bench` |
| frozen cells, clock tree and macros | unchanged | passes | sign-off `frozen` |
| rtl, equivalence, gate simulation | pass | pass | sign-off |
| LVS, IR drop, antennas, routing | pass | pass | sign-off |
| coverage, mutants | as the base | pass | sign-off |
| cells added, cells moved | 150, 200 | 140 added by the ECO stage, 4 sized after routing (goals not yet read) | `8_eco.log`, `8_eco_size.log` |
| DRC | no violation | running when this README was written | |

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
`build/csd/`, and `make eco`, `eco-views` under `build/csd_eco/`. In run 17
the base flow took about 1 hour 35 minutes on 8 threads (an hour to detailed
routing, the rest in the ECO rounds), the change order about 45 minutes on
4, and each revision's sign-off about two hours, most of it in two DRC decks
(front end and latch-up) that run on one thread. The two sign-offs run side
by side, so the whole `make signoff` takes about four and a half hours.
