#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_1P_core_behavioral_bm_bist"]
TEST = "workload"
PERIOD_NS = "8.138"
THREADS = 4
BENCH_PREFIX = "csd_tb.dut."

# The kit's model of the clock gate reads its pins through the delayed nets of its $setuphold
# checks, which Verilator leaves undriven. This model has the same function without them.
CLOCK_GATE_MODEL = """\
`timescale 1ns/1ps
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic state;
  always_latch if (!CLK) state = GATE | SCE;
  assign GCLK = CLK & state;
endmodule
"""

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-j", str(THREADS), "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "-MAKEFLAGS", "OBJCACHE=",
]

YOSYS_PASSES = [
    "proc", "opt_expr", "opt_clean", "opt -nodffe -nosdff", "opt", "wreduce", "opt_clean",
    "memory -nomap", "opt_clean", "memory_map", "opt -full",
]

ENABLE_CELL = re.compile(r"\\(u_\w+)[./][^ ]*\$_(S?DFFC?E|DFFSRE|ALDFFE)_")


class CheckError(Exception):
    pass


def run_tool(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")


def short(path):
    return path[len(BENCH_PREFIX):] if path.startswith(BENCH_PREFIX) else path


def without_index(name):
    return re.sub(r"\[[^\]]*\]", "", name)


# PROBE FILE

def probe_binds(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    binds = []
    for statement in text.split(";"):
        found = re.search(r"\bbind\s+(\w+)\s+load_probe\b", statement)
        if not found:
            continue
        name = re.search(r"\.NAME\s*\(\s*\"([^\"]*)\"", statement)
        clock = re.search(r"\.clock\s*\(\s*(\w+)\s*\)", statement)
        load = re.search(r"\.load\s*\(", statement)
        if not (name and clock and load):
            raise CheckError(f"cannot read the bind of {found.group(1)} in {path}: {' '.join(statement.split())[:80]}")
        depth = 1
        position = load.end()
        while depth and position < len(statement):
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
        condition = " ".join(statement[load.end():position - 1].split())
        binds.append({"module": found.group(1), "name": name.group(1), "clock": clock.group(1), "condition": condition})
    if not binds:
        raise CheckError(f"{path} binds no load_probe")
    return binds


# BENCH

def build_bench(design, probe, build, timeout):
    srams = LIBRARY / "sg13g2_sram" / "verilog"
    models = [srams / f"{name}.v" for name in design["macros"] + SRAM_CORES]
    for path in models:
        if not path.is_file():
            raise CheckError(f"model {path} is missing")
    cell_model = build / "clock_gate.sv"
    cell_model.write_text(CLOCK_GATE_MODEL)

    bench = design["bench"]
    sources = [ROOT / name for name in design["files"] + bench["files"]]
    for path in sources + [probe]:
        if not path.is_file():
            raise CheckError(f"source {path} is missing")
    includes = [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]
    includes += [f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}"]

    command = ["verilator"] + VERILATOR_FLAGS
    command += ["--Mdir", str(build / "obj"), "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench"]
    command += includes + [str(path) for path in models + [cell_model] + sources + [probe]]
    (build / "build.cmd").write_text(" ".join(command) + "\n")
    run_tool(command, build / "build.log", timeout)
    return build / "obj" / "bench"


def run_bench(binary, build, timeout):
    log = build / f"run.test={TEST}.log"
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", str(binary),
               "+verilator+seed+1", f"+test={TEST}", f"+period_ns={PERIOD_NS}"]
    run_tool(command, log, timeout)
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.M):
        failed = re.search(r"^BENCH FAIL.*", text, re.M)
        raise CheckError(f"the bench did not pass with the probe bound ({failed.group(0) if failed else 'no verdict'}, log {log})")
    return text


def probe_lines(text):
    loads, held, gated, gates = [], [], {}, {}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LOAD" and len(fields) == 6:
            path, names = fields[2].split(":", 1)
            loads.append({"module": fields[1], "path": short(path), "names": names, "flops": int(fields[3]),
                          "loads": int(fields[4]), "edges": int(fields[5])})
        elif fields[0] == "HELD" and len(fields) == 4:
            held.append((short(fields[2]), int(fields[3])))
        elif fields[0] == "GATED" and len(fields) == 3:
            gated[short(fields[1])] = short(fields[2])
        elif fields[0] == "GATE" and len(fields) == 4:
            gates[short(fields[1])] = (int(fields[2]), int(fields[3]))
    return loads, held, gated, gates


def attach_conditions(loads, binds, failures):
    by_pattern = {(bind["module"], bind["name"]): bind for bind in binds}
    inner = defaultdict(set)
    for group in loads:
        group["pattern"] = re.sub(r"\[\d+\]", "[]", group["names"])
        index = [int(value) for value in re.findall(r"\[(\d+)\]", group["names"])]
        if len(index) == 2:
            inner[(group["path"], group["pattern"])].add(index[1])

    seen = set()
    for group in loads:
        bind = by_pattern.get((group["module"], group["pattern"]))
        if bind is None:
            failures.append(f"LOAD line {group['path']}:{group['names']} matches no bind of the probe file")
            group["clock"], group["condition"] = "?", "?"
            continue
        seen.add((group["module"], group["pattern"]))
        group["clock"] = bind["clock"]
        group["condition"] = bind["condition"]

        # An array element takes one bit of the load vector.
        index = [int(value) for value in re.findall(r"\[(\d+)\]", group["names"])]
        if index:
            element = index[0]
            if len(index) == 2:
                element = index[0] * len(inner[(group["path"], group["pattern"])]) + index[1]
            simple = re.fullmatch(r"\w+", bind["condition"])
            group["condition"] = f"{bind['condition']}[{element}]" if simple else f"({bind['condition']})[{element}]"

    for bind in binds:
        if (bind["module"], bind["name"]) not in seen:
            failures.append(f"no LOAD line for {bind['module']} {bind['name']}")


def check_probe(loads, held, gated, gates, failures):
    if not loads:
        raise CheckError("the bench printed no LOAD line")
    windows = defaultdict(set)
    for group in loads:
        windows[group.get("clock")].add(group["edges"])
    for clock, edges in sorted(windows.items(), key=str):
        if len(edges) != 1 or 0 in edges:
            failures.append(f"window edges of {clock} differ between groups or are zero: {sorted(edges)}")
    for name, count in held:
        failures.append(f"{name} changed in {count} edges whose load condition was false")

    by_name = {f"{group['path']}:{group['names']}": group for group in loads}
    for gate, (enables, pulses) in sorted(gates.items()):
        if enables != pulses:
            failures.append(f"{gate}: enable true at {enables} edges, gated clock pulsed {pulses} times")
    referenced = set(gated.values())
    for gate in sorted(set(gates) - referenced):
        failures.append(f"no probe group takes the registers of {gate}")
    for name, gate in sorted(gated.items()):
        if gate not in gates:
            failures.append(f"{name} names gate {gate}, which printed no GATE line")
        elif name not in by_name:
            failures.append(f"GATED line {name} has no LOAD line")
        elif by_name[name]["loads"] != gates[gate][0]:
            failures.append(f"{name} loads {by_name[name]['loads']} times, its gate {gate} {gates[gate][0]} times")
    return windows


# YOSYS CROSS-CHECK

def yosys_flops(design, build, timeout):
    libraries = [LIBRARY / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [LIBRARY / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in design["macros"]]
    for path in libraries:
        if not path.is_file():
            raise CheckError(f"library {path} is missing")
    netlist = build / "yosys.json"
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_slang {' '.join(design['files'])} --top {design['top']}", f"hierarchy -top {design['top']}"]
    script += YOSYS_PASSES + [f"write_json {netlist}"]
    (build / "yosys.ys").write_text("\n".join(script) + "\n")
    run_tool(["yosys", "-q", "-s", str(build / "yosys.ys")], build / "yosys.log", timeout)

    module = json.loads(netlist.read_text())["modules"][design["top"]]
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                names[bit].append(name)
    gated_clocks = {cell["connections"]["GCLK"][0] for cell in module["cells"].values()
                    if cell["type"] == "sg13g2_slgcp_1"}

    # one entry a bit: (public names, enable, gated)
    flops = []
    for cell in module["cells"].values():
        kind = cell["type"]
        if not kind.startswith("$") or "dff" not in kind or "Q" not in cell["connections"]:
            continue
        gated = cell["connections"]["CLK"][0] in gated_clocks
        enable = "EN" in cell["connections"]
        for bit in cell["connections"]["Q"]:
            flops.append((sorted(names[bit]), enable, gated))
    return flops


def cross_check(loads, flops, netlist_counts, failures):
    probe_keys = {}
    for group in loads:
        for name in group["names"].split(","):
            probe_keys[without_index(f"{group['path']}.{name}")] = group["path"].split(".")[0]

    # A bit counts toward the first probe register among its names.
    taken = defaultdict(int)
    plain = defaultdict(int)
    units = defaultdict(lambda: defaultdict(int))
    missed = defaultdict(int)
    for aliases, enable, gated in flops:
        claim = next((without_index(name) for name in aliases if without_index(name) in probe_keys), None)
        if not (enable or gated):
            if claim:
                plain[claim] += 1
            continue
        unit_names = [name for name in aliases if name.startswith("u_")] or aliases or ["?"]
        unit = probe_keys[claim] if claim else unit_names[0].split(".")[0]
        units[unit]["enable" if enable else "gated"] += 1
        if claim:
            taken[claim] += 1
        else:
            missed[" ".join(unit_names[:3])] += 1

    probe_units = defaultdict(int)
    for group in loads:
        probe_units[group["path"].split(".")[0]] += group["flops"]

    print()
    print("Flops per unit, yosys on the RTL against the probe")
    header = f"{'unit':<12} {'enable':>7} {'gated':>6} {'yosys':>6} {'probe':>6} {'diff':>5}"
    if netlist_counts is not None:
        header += f" {'netlist enable':>15}"
    print(header)
    rows = []
    for unit in sorted(set(units) | set(probe_units)):
        rows.append((unit, units[unit]["enable"], units[unit]["gated"], probe_units[unit],
                     (netlist_counts or {}).get(unit, 0)))
    rows.append(("total",) + tuple(sum(row[column] for row in rows) for column in range(1, 5)))
    for unit, enable, gated, probe, netlist in rows:
        row = f"{unit:<12} {enable:>7} {gated:>6} {enable + gated:>6} {probe:>6} {probe - enable - gated:>+5}"
        if netlist_counts is not None:
            row += f" {netlist:>15}"
        print(row)

    print()
    print("Groups whose flops differ from yosys's enable and gated bits")
    differences = 0
    for group in sorted(loads, key=lambda group: (group["path"], group["names"])):
        keys = [without_index(f"{group['path']}.{name}") for name in group["names"].split(",")]
        if re.search(r"\[\d+\]", group["names"]):
            continue
        found = sum(taken[key] for key in keys)
        if found == group["flops"]:
            continue
        differences += 1
        kept = sum(plain[key] for key in keys)
        plain_names = ",".join(key.split(".")[-1] for key in keys if plain[key])
        note = f"plain {kept} ({plain_names})" if kept else "plain 0"
        name = f"{group['path']}.{group['names']}"
        print(f"  {name[:48]:<48} probe {group['flops']:>3}  yosys {found:>3}  {note}, removed {group['flops'] - found - kept}")
    for pattern in sorted({(group["path"], group["pattern"]) for group in loads if group["pattern"] != group["names"]}):
        members = [group for group in loads if (group["path"], group["pattern"]) == pattern]
        key = without_index(f"{pattern[0]}.{pattern[1]}")
        if taken[key] != sum(group["flops"] for group in members):
            differences += 1
            name = f"{pattern[0]}.{pattern[1]}"
            print(f"  {name[:48]:<48} probe {sum(group['flops'] for group in members):>3}  yosys {taken[key]:>3}")
    if not differences:
        print("  none")
    for names, count in sorted(missed.items()):
        failures.append(f"yosys maps {count} bits of {names} with an enable or a gated clock, and no probe group takes them")


def netlist_enables(path):
    counts = defaultdict(int)
    for match in ENABLE_CELL.finditer(Path(path).read_text(errors="replace")):
        counts[match.group(1)] += 1
    return counts


# REPORT

def write_table(loads, tsv):
    rows = sorted(loads, key=lambda group: (-group["flops"], -group["loads"] / group["edges"], group["path"], group["names"]))
    print(f"{'flops':>6} {'rate':>8} {'loads':>7} {'edges':>7} {'clock':<5} {'unit':<12} {'group':<44} condition")
    for group in rows:
        rate = group["loads"] / group["edges"]
        condition = group["condition"]
        if len(condition) > 70:
            condition = condition[:67] + "..."
        print(f"{group['flops']:>6} {100 * rate:>7.3f}% {group['loads']:>7} {group['edges']:>7} {group['clock']:<5} "
              f"{group['path']:<12} {group['names'][:44]:<44} {condition}")
    with open(tsv, "w") as output:
        output.write("unit\tmodule\tgroup\tclock\tflops\tload_edges\twindow_edges\trate\tcondition\n")
        for group in rows:
            output.write(f"{group['path']}\t{group['module']}\t{group['names']}\t{group['clock']}\t{group['flops']}\t"
                         f"{group['loads']}\t{group['edges']}\t{group['loads'] / group['edges']:.6f}\t{group['condition']}\n")


def main():
    parser = argparse.ArgumentParser(description="Load rate of every enable group of the csd RTL under the workload test")
    parser.add_argument("tsv", help="table to write")
    parser.add_argument("--probe", default=str(ROOT / "scripts" / "load_probe.sv"))
    parser.add_argument("--build", default=None, help="build folder (default build/load_rates)")
    parser.add_argument("--netlist", default=None, help="netlist whose enable flops are counted per unit beside yosys's")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()

    started = time.monotonic()
    build = Path(os.path.abspath(arguments.build or ROOT / "build" / "load_rates"))
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        probe = Path(os.path.abspath(arguments.probe))
        if not probe.is_file():
            raise CheckError(f"probe file {probe} is missing")
        if arguments.netlist and not Path(arguments.netlist).is_file():
            raise CheckError(f"netlist {arguments.netlist} is missing")
        design = json.loads((ROOT / "design.json").read_text())
        binds = probe_binds(probe)

        binary = build_bench(design, probe, build, arguments.timeout)
        built = time.monotonic()
        print(f"load_rates: bench built in {built - started:.0f} s ({build / 'build.log'})")
        text = run_bench(binary, build, arguments.timeout)
        print(f"load_rates: {TEST} ran in {time.monotonic() - built:.0f} s, BENCH PASS")

        loads, held, gated, gates = probe_lines(text)
        attach_conditions(loads, binds, failures)
        windows = check_probe(loads, held, gated, gates, failures)
        for clock, edges in sorted(windows.items(), key=str):
            print(f"load_rates: {clock} edges in the window: {', '.join(str(edge) for edge in sorted(edges))}")
        print(f"load_rates: {len(loads)} groups, {sum(group['flops'] for group in loads)} flops, {len(gates)} clock gates")
        print()
        write_table(loads, arguments.tsv)

        flops = yosys_flops(design, build, arguments.timeout)
        counts = netlist_enables(arguments.netlist) if arguments.netlist else None
        cross_check(loads, flops, counts, failures)
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        traceback.print_exc()
        failures.append(f"crashed with {type(error).__name__}: {error}")

    print()
    print(f"load_rates: {time.monotonic() - started:.0f} s in total")
    for failure in failures:
        print(f"load_rates: {failure}")
    if failures:
        print(f"load_rates: FAIL ({len(failures)} problems)")
        return 1
    print(f"load_rates: PASS, table in {arguments.tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
