# Olivine-CSD

Olivine-CSD is the blind code-set detector of a TD-SCDMA base-station receiver.
For each burst it takes the matched-filter outputs of both data fields and the
16 x 16 code correlation matrix, runs a greedy forward selection with a
rank-one Schur update per pass, and returns the active-code mask, a
likelihood-ratio statistic per code and a noise-variance estimate. It is one
flat block, `csd`, in IHP SG13G2 at 122.88 MHz, with seven SRAM macros and an
AHB-Lite register port on its own 100 MHz clock.

![Placed design](runs/csd_place.png)

The picture is the placed design of flow run 11 (commit `c191ef9`), before
the clock tree. The u_select region is outlined.

The design is not signed off. It has reached placement. The clock tree,
routing, GDS and the sign-off run in full are still to come, and the open
items are listed in `signoff/pending`.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| main clock | 122.88 MHz (8.138 ns) | constrained at 8.138 ns | `constraints/csd_func.sdc` |
| worst burst | 6,600 cycles | 6,344 cycles | bench, `FIGURE burst_cycles`, sign-off bench run on commit `b402ec3` |
| iteration turnaround | 9 cycles | 3 cycles | bench, `FIGURE turnaround_cycles`, same commit |
| size | about 31,000 cells (ceiling 62,000) | 60,192 cells without ABC buffers, one lane | runs/01_trial_synthesis.rst |
| setup at the slow corner, placed | WNS no worse than -0.41 ns at placement | WNS -0.216 ns, TNS -0.359 ns | flow run 11, commit `c191ef9`, runs/first_placement.rst |
| hold at the fast corner, placed | before the clock tree | WNS -0.247 ns (not repaired yet) | flow run 11 |
| SRAM read paths, placed | slack not negative | worst +0.185 ns | flow run 11 |
| accept decision (u_select), placed | 0.5 ns reserve | worst path into u_select +2.191 ns | flow run 11 |
| starting utilization | 53%, about 1.6:1 | 53%, core 2,369.9 x 1,481.2 um | flow run 11 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 17 of 20 | sign-off mutants run on commit `b402ec3` |
| clock tree, hold, routing, DRC, LVS, IR drop | sign-off | not run yet | `signoff/pending` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `tb/` | top-level testbench and the four-state X-check bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | floorplan check, X-check, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with the slang front end, Verilator, Icarus Verilog
and the IHP SG13G2 PDK under `$PDK_ROOT`. Python 3.11 with pytest runs the
model tests.

## Test command

    make ci

It runs the model tests, the X-check, the sign-off command on the bench and
its mutants (`signoff run signoff/csd.toml --only lock,design,bench,mutants`),
the flow through global placement with the floorplan and scan check, and the
early sign-off of the placed database. `.ci/run` installs pytest and calls it.

Other targets: `make synth`, `make place` (the flow stage by stage under
`build/csd/`), `make bench`, `make cases` (regenerates `tests/cases/` from the
model).
