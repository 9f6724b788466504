# Olivine-CSD

Olivine-CSD is the blind code-set detector of a TD-SCDMA base-station receiver.
For each burst it takes the matched-filter outputs of both data fields and the
16 x 16 code correlation matrix, runs a greedy forward selection with a
rank-one Schur update per pass, and returns the active-code mask, a
likelihood-ratio statistic per code and a noise-variance estimate. It is one
flat block, `csd`, in IHP SG13G2 at 122.88 MHz, with seven SRAM macros and an
AHB-Lite register port on its own 100 MHz clock.

![Routed design](runs/csd_route.png)

The picture is the routed GDS of release 1.3 (flow run 31, `make signoff` at
commit `ac436d2`, `runs/release_1.3.rst`; it is byte for byte run 29's),
drawn with Metal2 to TopMetal1 and the macros in gray with their names. At
this scale the antenna diodes beside the macro pins do not show. The seven SRAMs line the core's edges
with their pins toward the logic. `runs/csd_place.png` shows the same run's
placement with the cells colored by unit, the `u_select` region, the spare
cells in black and the 155 clock gates in yellow.

The RTL was frozen at commit `14d8a86`. Every later RTL change needs a reason
from a report, a review or a failing test, and is listed in the
specification's RTL freeze section with it. Releases 1.0 and 1.1 carry one
such change, the coefficient saturation of the correlation unit (commit
`252f623`), for a setup miss of run 14, proved equal by `make prove`.
Release 1.2 changes the
lane's write queue, the statistic unit's operand registers and the clock
gating of the statistic unit, the correlation unit and the SRAM wrappers,
for the power account, each proved equal to release 1.1's RTL by `make
prove-lane` or `make prove-power`. The outline stays the one fixed at the
freeze, from 53% starting utilization: a core of 2,337.12 x 1,459.08 um in a
die of 2,357.28 x 1,481.76 um.

Two revisions are delivered. The base revision has no dominance rule. The
change-order revision adds the rule of the specification's change-order
section, with its own sign-off configuration, `signoff/csd_eco.toml`. In
release 1.0 `make eco` built it as an ECO of 140 new cells on the base
revision's final database (`runs/eco_change_order.rst`), so the two revisions
needed two full mask sets. From release 1.1 the base revision carries spare
cells (`runs/spares.rst`), and `make eco` builds the change order on them as
a metal-only revision (`runs/eco_metal.rst`): every cell of the base keeps
its master, place and orientation, and only wires and vias on Metal1 to
Metal5 differ, so both revisions share every base layer.

## Releases

| release | commit | record |
|---|---|---|
| 1.0 | `d964e9e` | `runs/release_1.0.rst` |
| 1.1 | `4676fb8` | `runs/release_1.1.rst` |
| 1.2 | `69297df` | `runs/release_1.2.rst` |
| 1.3 | `ac436d2` | `runs/release_1.3.rst` |

A checkout of a release's commit and `make signoff` rebuild it.

## Release 1.0

Release 1.0 is commit `d964e9e`, on which run 18 (`runs/release_1.0.rst`)
ran `make signoff` once from a clean clone with an empty build folder.

- Signed off: the base revision, `SIGNOFF PASS csd` (28 passed, none failed), with our own checks passed.
- Signed off: the change-order revision, `SIGNOFF PASS csd_eco` (29 passed, none failed), with its own checks passed.
- Open: the rule's range (`dominance_range` in `signoff/pending`). The
  change order's 16-bit copy of the first statistic saturates at 255.996 once
  the first statistic reaches 65,536 (48.2 dB), so above that the floor is
  weaker than the rule. The frozen base's threshold path is 16 bits, and no
  structure inside `u_select` and the 150-cell budget holds the full range.
  Because this row is open, `signoff run --release` was not run.
- The lock check compares `signoff/` with the locked limits, which sit
  outside the repository, so it is N/A in a fresh clone. It was run on its
  own in the working repository at the same commit, and passes.

## Release 1.1

Release 1.1 is commit `4676fb8`, on which run 23 (`runs/release_1.1.rst`)
ran `make signoff` once from a clean clone with an empty build folder, in
4 hours 24 minutes. It puts spare cells into the base revision
(`runs/spares.rst`) and builds the change order on them as a metal-only
revision (`runs/eco_metal.rst`).

- Signed off: the base revision with spares, `SIGNOFF PASS csd` (28 passed,
  none failed), with our own checks passed. Detailed routing started at
  +0.094 ns extracted (release 1.0: -0.308 ns), and the registers of
  `u_select` keep 1.863 ns of setup.
- Signed off: the change order as a metal-only revision, `SIGNOFF PASS
  csd_eco` (29 passed, none failed), with its own checks passed. It added,
  removed, resized and moved no cell (goals of 0), changed no base layer,
  and used 178 cells of its set (taps and diodes included), leaving 61 and
  the 66 general clusters for later fixes.
- Open: the rule's range (`dominance_range` in `signoff/pending`), as in
  release 1.0. Because this row is open, `signoff run --release` was not
  run.
- The lock check is N/A in a fresh clone, as for release 1.0. It was run
  on its own in the working repository at the same commit, and passes.

## Release 1.2

Release 1.2 cuts the power under traffic (the workload run's window from
45,000 to 359,000 ns, typical corner) from release 1.1's 61.2 mW to
42.6 mW, against the locked goal of at most 52.0 mW, with every other target
of release 1.1 held. Release 1.2 is commit `69297df`, on which run 28
(`runs/release_1.2.rst`) ran `make signoff` once from a clean clone with an
empty build folder, in 4 hours 8 minutes, and ended with exit status 0.
Run 27, the candidate at `a461a16`, gave the same databases and figures,
but one item of our own change-order check failed there on a fault of the
check (it counted antenna diodes as clock sinks), fixed in `b2562ab`.

- Signed off: the base revision, `SIGNOFF PASS csd` (28 passed, none
  failed), with our own checks passed. It draws 42.6 mW, with setup
  +0.083 ns and hold +0.050 ns at sign-off.
- Signed off: the change order as a metal-only revision, `SIGNOFF PASS
  csd_eco` (29 passed, none failed), at 42.6 mW and +0.017 ns of setup, with its own checks passed. It
  added, removed, resized and moved no cell and changed no base layer.
- The account (`runs/power_account.rst`) puts a third of release 1.1's
  61.2 mW in the clock tree and ranks the register groups by power and load
  rate (`make load-rates`). Runs 24 to 26 (`runs/power_run24.rst`) took the
  levers in turn. The clock tree stage sizes leaf drivers for 0.15 ns of
  slew, takes leaves of 8 sinks and drops dummy loads, which takes the clock
  network from 20.9 to 10.4 mW. The lane's write queue is a ring of gated
  entries, the statistic unit's operands hold between operations, and 32
  new clock gates take 1,009 flops off the free leaves.
- The first post-route ECO round sizes every `u_select` driver above 0.5 ns
  of slew for the change order's loads, and the metal-only stage takes the
  antenna diode nearest to the violating gate's wires (`runs/eco_metal.rst`).
- Open: the rule's range (`dominance_range` in `signoff/pending`), as in
  releases 1.0 and 1.1, so `signoff run --release` was not run. The change
  order's worst path is a base path in the statistic unit at +0.017 ns,
  below the 0.15 ns that review item P2 asks for on paths that the change's
  wires pass.
- Fault found after the release: its GDS breaks the antenna rule on three
  nets into the SRAMs (ratios of 222 to 235 against 200) once the metal and
  gates inside the macros are counted, which the command's antenna check
  does not see. From commit `248d85a` the flow puts a diode beside every
  macro input and every gate that a macro drives, and `make antenna-strict`
  checks each GDS with the macros counted (`runs/macro_antennas.rst`).
- The lock check is N/A in a fresh clone. It was run on its own in the
  working repository at the same commit, and passes. `make prove-lane` and
  `make prove-power` read release 1.1's RTL from the repository's history,
  so they need a full clone and are not part of `make ci`. Both passed on
  the RTL of this release. Release 1.1's `.ci/run` at `4676fb8` passed
  again in a fresh clone without the locked limits; its full `make signoff`
  was not run again.

## Release 1.3

Release 1.3 is release 1.2 with an antenna diode beside every SRAM input
and every gate that an SRAM output drives, so that no net into or out of a
macro breaks the antenna rule once the metal and gates inside the macros
count (`runs/macro_antennas.rst`). Release 1.3 is commit `ac436d2`, on
which run 31 (`runs/release_1.3.rst`) ran `make signoff
SIGNOFF_FLAGS=--record` once from a clean clone with an empty build
folder, in 5 hours 32 minutes, and ended with exit status 0.

- Signed off: the base revision, `SIGNOFF PASS csd` (28 passed, none
  failed), with our own checks passed. It draws 42.39 mW, with setup
  +0.102 ns and hold +0.039 ns at sign-off.
- Signed off: the change order as a metal-only revision, `SIGNOFF PASS
  csd_eco` (29 passed, none failed), at 42.41 mW and +0.068 ns of setup,
  on the same statistic-unit path as the base's worst (release 1.2:
  +0.017 ns). It added, removed, resized and moved no cell and routed 468
  nets again, with its own checks passed.
- Antennas with the macros counted: `make antenna-strict` and `make
  eco-antenna-strict` pass both GDS. Two gates inside `u_res_f1_b` read
  208.6 on Metal2 and stand under the allowance of 220; none is over 220.
  On release 1.2's GDS, rebuilt from `1e748e3` (run 32), the same check
  fails six gates at 220.6 to 234.7 in the three macros of the fault
  (`u_res_f1_b`, `u_corr_a`, `u_res_f0_a`), while the command's `antenna`
  check passes that GDS.
- The flow puts 1,956 diodes at macro inputs and 336 at gates that a
  macro drives, right after the clock tree, and moves a macro input's diode
  onto the pin's new net when a repair buffers the pin (18 in the second
  post-route round). Macro tie cells hold 4 pins (was 8), so tie nets keep
  the fanout of 8.
- Open: the rule's range (`dominance_range` in `signoff/pending`), as in
  earlier releases, so `signoff run --release` was not run. The pending row
  `macro_antennas` keeps its `tool:` reason: the command's antenna check
  sees of a macro only its LEF, and `make antenna-strict` stands in.
- Hold at fast is +0.039 ns in both revisions (release 1.2: +0.050 ns), on
  the input path from `cm_data[10]` to `u_loader.sh_cm_wdata_a[10]`: the
  data takes 0.111 ns from the port (one `buf_8`), and the capture
  register's clock arrives 0.118 ns after that of the port budget's
  reference register. The path was not compared with release 1.2's.
- The lock check is N/A in a fresh clone. It was run on its own in the
  working repository at the same commit, and passes.

| figure | limit | base revision | change order | from |
|---|---|---|---|---|
| antennas with the macros counted | ratio 200 (up to 220 stands) | 2 gates at 208.6, none over 220 | the same 2 gates | `make antenna-strict`, `make eco-antenna-strict` |
| power under traffic | at most 52.0 mW | 42.39 mW (release 1.2: 42.62) | 42.41 mW | sign-off `power` |
| main clock | 122.88 MHz (8.138 ns) | setup WNS +0.102 ns (func, slow) | +0.068 ns, on the base's worst path | sign-off `slack` |
| hold | 0 at every corner | +0.039 ns (func, fast) | +0.039 ns | sign-off `slack` |
| clock tree | clock slew 150 ps, port register skew 0.5 ns | 109.0 ps, 0.230 ns; mean arrival 2.598 ns (slow) | clock tree frozen | sign-off `clocks` |
| cell area, utilization | die at most 3,493,000 um2 | 1,136,858 um2 of cells, 58.0% of the core (release 1.2: 1,125,324) | same cells | sign-off `placement` |
| static IR drop | 3% per rail | 0.11% VDD, 0.13% VSS | 0.11%, 0.14% | sign-off `ir` |
| DRC, LVS | no violation, layout matches | none, every deck (9,404 s on a loaded machine); passes | none (9,596 s); passes | sign-off `drc`, `lvs` |
| cells added, removed, resized, moved | 0 (metal-only) | | 0, 0, 0, 0 (468 nets routed again) | sign-off `goals` |

The table below is release 1.2's. Release 1.3's other figures are in
`runs/release_1.3.rst`.

## Targets and results of release 1.2

Every figure below comes from run 28 at commit `69297df`: the sign-off
command's reports (`build/signoff/csd` and `build/signoff/csd_eco`), at the
slow corner with maximum RC for setup and at every corner for hold, and our
own checks on the same databases. Earlier releases' figures are in
`runs/release_1.0.rst` and `runs/release_1.1.rst`.

| target | limit | base revision | change order | from |
|---|---|---|---|---|
| power under traffic | at most 52.0 mW (window 45,000 to 359,000 ns, typical) | 42.62 mW (release 1.1: 61.21) | 42.63 mW | sign-off `power`, `goals` |
| main clock | 122.88 MHz (8.138 ns) | setup WNS +0.083 ns (func, slow) | +0.017 ns, on the same base path | sign-off `slack` |
| hold | 0 at slow, typical and fast | worst +0.050 ns (func, fast) | worst +0.050 ns (func, fast) | sign-off `slack` |
| worst burst | 6,600 cycles | 6,344 cycles | 6,344 cycles | bench, `FIGURE burst_cycles` |
| iteration turnaround | 9 cycles | 3 cycles | 3 cycles | bench, `FIGURE turnaround_cycles` |
| size | 1.5 x 62,000 synthesized cells | 118,275 cells (58,861 without buffers and ties) | 117,470 (58,563) | sign-off `size` |
| die area | at most 3,493,000 um2 | 3,492,923 um2 | 3,492,923 um2 | sign-off `goals` |
| starting utilization | 53%, about 1.6:1 | 52.7%, core 2,337.12 x 1,459.08 um (1.60:1), 54 of 54 floorplan checks | same outline | `make check-floorplan` |
| clock tree | clock slew 150 ps, port register skew 0.5 ns | 113.9 ps, 0.242 ns (slow); mean arrival 2.713 ns (release 1.1: 2.994) | clock tree frozen | sign-off `clocks` |
| SRAM clock ahead of capture registers | every port | every port, 0.5 to 1.1 ns | clock tree frozen | `make check-clocks`, sign-off `frozen` |
| u_select leaves and reserve | at most 8 sinks, 0.5 ns | 8 sinks, 1.865 ns | clock nets at most 8 sinks (largest 8, diodes left out), 0.925 ns on the registers of `u_select` | `make check-clocks`, `make eco-frozen`, `make eco` (final stage) |
| cells added, removed, resized, moved | 0 (metal-only) | | 0, 0, 0, 0 (510 nets routed again) | sign-off `goals` |
| base layers, placement, clock tree, ports, pins, outline | unchanged | | unchanged | sign-off `frozen` |
| connections outside `u_select` and the spares | unchanged | | 233,594 pins, 0 changed | `make eco-frozen` |
| spare cells | change-order set, clusters within about 150 um | 239 cells in the set, 66 clusters, farthest cell 151.9 um | 174 of the set used, clusters untouched | `make check-spares`, `make eco-frozen` |
| routing | no overflow, no DRC marker | 0 router violations | 0 | sign-off `routing` |
| antennas | none | none | none | sign-off `antenna` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner | met at every corner | sign-off `electrical` |
| static IR drop | 3% per rail | 0.11% VDD, 0.12% VSS (TopMetal2 assumed at 100 um) | 0.11%, 0.12% | sign-off `ir` |
| LVS | layout matches | passes | passes | sign-off `lvs` |
| DRC | no violation | none, every deck (6,724 s) | none (7,175 s) | sign-off `drc` |
| rtl, equivalence, gate simulation | pass | pass | pass, against the patched RTL | sign-off `rtl`, `equiv`, `gatesim` |
| coverage | 90% of lines and branches | 99.5% and 99.3% | 99.5% and 99.3% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | 93.3% and 100% | sign-off `mutants` |
| scan | every chain shifts | 8 chains, 7,237 flops (158 spare) | the same chains | `make scan-shift`, `make eco-scan-shift` |

The two surviving mutants of release 1.2's draw (all 24 and 28, in both
revisions) are run 04's all 23 and 27 under new numbers: a lane compare
term that equals the RTL's in every cycle and the loader's `mf_discard`
change, which reaches no port (`runs/04_latency_mutants.rst`), so no test
can catch them. This draw hit no SRAM capture enable, where release 1.1's
other two survivors were.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin table, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, the generated cases (`tests/cases/`) and the saturation proof (`tests/formal/`) |
| `eco/` | change-order patches of the RTL, the model and the bench, the patch's synthesis and the metal-only ECO stage |
| `tb/` | top-level testbench and the four-state X-check bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | floorplan, clock tree, spare and frozen checks, scan shift, X-check, IR feed points, SPEF view comparison, layout pictures, release tables |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with the slang front end, Verilator, Icarus Verilog
and the IHP SG13G2 PDK under `$PDK_ROOT`. Python 3.11 with pytest runs the
model tests. The scan shift check needs Icarus Verilog 13 or later first in
`PATH`, KLayout runs the strict antenna check, and KLayout's Python module
(`$PYTHON_EXE`) draws the layout picture and that check's self-test case.

## Test command

    make ci

It runs the model tests, the saturation proof, the X-check, the sign-off command on the bench, its
coverage and its mutants (`signoff run signoff/csd.toml --only
lock,design,bench,coverage,mutants`), the flow through global placement with
the floorplan and scan check, the early sign-off of the placed database and
the self-test of the strict antenna check. `.ci/run` installs pytest and
calls it.

`make signoff` builds every stage of the base revision to GDS and its
hand-off views, runs the sign-off command in full and then our own checks
(`make own-checks`: X-check, floorplan check, clock tree check, the scan
shift through every chain, the spare check with its self-test and the
self-test of the strict antenna check). Beside the two sign-offs it runs
`make antenna-strict` and `make eco-antenna-strict`, which check each GDS
for antennas with the metal and gates inside the macros counted, since the
command's check sees of a macro only what its LEF states (the pending row
`macro_antennas`). It then
builds the change-order revision (`make eco`) on the base's final database
with its views, runs the command on `signoff/csd_eco.toml` and the change
order's own checks (`make eco-frozen`, which holds the half of the freeze
that the command's `[frozen]` table cannot: no connection change outside
`u_select` and the spares, clock nets of at most 8 sinks, and the spares used
and left; its self-test; and the scan shift of its netlist). Stage by stage: `make
synth`, `place`, `cts`, `grt`, `route`, `final`, `gds`, `views`, all under
`build/csd/`, and `make eco`, `eco-views` under `build/csd_eco/`. In run 28
(release 1.2) the base flow took 1 hour 21 minutes on 8 threads,
the change order 38 minutes on 4, and each revision's sign-off about two
hours, most of it in two DRC decks (front end and latch-up) that run on one
thread. The two sign-offs run side by side, so the whole `make signoff` took
4 hours 8 minutes.
