#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CHAINS = 8
BUS_CHAIN = 7
SCAN_FLOP = re.compile(r"sg13g2_sdf")
OTHER_STATE = re.compile(r"sg13g2_(dfr|dlh|dll|lgcp)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = "sg13g2_slgcp_1"
SRAM_MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
               "RM_IHPSG13_1P_512x16_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_1P_core_behavioral_bm_bist"]


class CheckError(Exception):
    pass


# NETLIST PARSING

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(), match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: cannot read {text[position:position + 30]!r}")
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        return ["1'b1" if bit == "1" else "1'b0" for bit in format(int(literal), "032b")]
    width, value = literal.split("'")
    value = value.lstrip("sS").replace("_", "").replace(" ", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].lower()
    width = int(width) if width else 32
    if base == 2:
        bits = list(digits)
    elif base in (8, 16):
        step = 3 if base == 8 else 4
        bits = []
        for digit in digits:
            bits += [digit] * step if digit in "xz?" else list(format(int(digit, base), f"0{step}b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit.replace('?', 'z')}" for bit in bits]


class Netlist:
    def __init__(self, path, top):
        self.text = Path(path).read_text()
        self.tokens = tokenize(self.text)
        self.index = 0
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.aliases = []
        self.parse(top)

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError("netlist ends early")
        kind, value, start, end = self.tokens[self.index]
        if expected is not None and value != expected:
            line = self.text.count("\n", 0, start) + 1
            raise CheckError(f"netlist line {line}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def parse(self, top):
        modules = 0
        while self.index < len(self.tokens):
            self.take("module")
            name = self.take()
            modules += 1
            if name != top or modules > 1:
                raise CheckError(f"netlist holds module {name}; a flat netlist of {top} is expected")
            self.module()
        if modules == 0:
            raise CheckError("netlist holds no module")

    def module(self):
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            else:
                self.instance(word)
        self.take("endmodule")

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()
            if bits:
                self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def assignment(self):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
            self.aliases += zip(left, right)
            if self.take() == ";":
                break

    def instance(self, cell_type):
        if self.peek() == "#":
            raise CheckError(f"parameters on a {cell_type} instance are not supported")
        name = self.take()
        pins = {}
        spans = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            start = self.tokens[self.index][2]
            bits = [] if self.peek() == ")" else self.expression()
            end = self.tokens[self.index][2]
            self.take(")")
            pins[pin] = bits
            spans[pin] = (start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise CheckError(f"instance {name} appears twice")
        self.cells[name] = (cell_type, pins, spans)

    def expression(self):
        kind, value = self.tokens[self.index][:2]
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise CheckError(f"unexpected '{value}' in a connection")
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bus_bits(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.widths:
            return self.bus_bits(name, *self.widths[name])
        return [name]

    @staticmethod
    def bus_bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def shown(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS

def model_pins(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(body.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body.group(2)):
                names = re.sub(r"\[[^\]]*\]", "", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("wire", "reg"):
                        pins[name] = declaration.group(1)
    return directions


# CONNECTIVITY

class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.cells = netlist.cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)

        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        missing = sorted({cell_type for cell_type, _, _ in self.cells.values() if cell_type not in directions})
        if missing:
            raise CheckError(f"no simulation model for {', '.join(missing)}")
        for name, (cell_type, pins, _) in self.cells.items():
            for pin, bits in pins.items():
                direction = directions[cell_type].get(pin)
                if direction is None:
                    raise CheckError(f"{shown(name)} ({cell_type}) has no pin {pin}")
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    key = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]")
                    self.pin_net[key] = net
                    target = self.drivers if direction == "output" else self.loads
                    target.setdefault(net, []).append(key)
        for port, direction in netlist.ports.items():
            bits = Netlist.bus_bits(port, *netlist.widths[port]) if port in netlist.widths else [port]
            for bit in bits:
                target = self.drivers if direction == "input" else self.loads
                target.setdefault(self.find(bit), []).append((None, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(bit if inst is None else f"{shown(inst)}/{pin}" for inst, pin in drivers)
            raise CheckError(f"net {shown(net)} has {len(drivers)} drivers ({names})")
        return drivers[0] if drivers else None

    def cell_type(self, name):
        return self.cells[name][0]

    def output_net(self, name):
        for pin in ("X", "Y"):
            if (name, pin) in self.pin_net:
                return self.pin_net[(name, pin)]
        return None

    # Scan path through buffers and inverters to SCD pins and scan_out ports
    def scan_sinks(self, net, inversions):
        sinks = []
        queue = deque([(net, inversions, 0)])
        seen = set()
        while queue:
            net, inversions, depth = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            self.driver(net)  # raises on a second driver
            for name, pin in self.loads.get(net, []):
                if name is None:
                    if pin.startswith("scan_out["):
                        sinks.append((None, pin, inversions, depth))
                    continue
                cell_type = self.cell_type(name)
                if SCAN_FLOP.match(cell_type) and pin == "SCD":
                    sinks.append((name, pin, inversions, depth))
                elif pin == "A" and (BUFFER.match(cell_type) or INVERTER.match(cell_type)):
                    output = self.output_net(name)
                    if output is not None:
                        queue.append((output, inversions + bool(INVERTER.match(cell_type)), depth + 1))
        return sinks

    # Clock source, back through buffers, inverters and clock gates to a port
    def clock_source(self, name):
        net = self.pin_net.get((name, "CLK"))
        inverted = False
        for _ in range(200):
            if net is None:
                return "an unconnected clock pin"
            driver = self.driver(net)
            if driver is None:
                return f"undriven net {shown(net)}"
            inst, pin = driver
            if inst is None:
                return f"{pin} inverted" if inverted else pin
            cell_type = self.cell_type(inst)
            if BUFFER.match(cell_type) or INVERTER.match(cell_type):
                inverted ^= bool(INVERTER.match(cell_type))
                net = self.pin_net.get((inst, "A"))
            elif cell_type == CLOCK_GATE:
                net = self.pin_net.get((inst, "CLK"))
            else:
                return f"{shown(inst)}/{pin} ({cell_type})"
        return "a loop in the clock network"


# STRUCTURAL CHECK

def trace_chains(design, failures):
    netlist = design.netlist
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        width = netlist.widths.get(port)
        if netlist.ports.get(port) != direction or width is None or sorted(width) != [0, CHAINS - 1]:
            failures.append(f"{port} is not an {direction} bus of {CHAINS} bits, so there are not {CHAINS} chains")
            return None

    scan_flops = sorted(name for name, (cell_type, _, _) in design.cells.items() if SCAN_FLOP.match(cell_type))
    other = sorted(name for name, (cell_type, _, _) in design.cells.items() if OTHER_STATE.match(cell_type))
    if other:
        failures.append(f"{len(other)} non-scan state elements (first {shown(other[0])}, {design.cell_type(other[0])})")

    owner = {}
    chains = []
    for index in range(CHAINS):
        chain = {"flops": [], "buffers": 0, "inversions": 0, "errors": []}
        chains.append(chain)
        starts = [(design.find(f"scan_in[{index}]"), 0)]
        where = f"scan_in[{index}]"
        while True:
            sinks = []
            for net, inversions in starts:
                if net is not None:
                    sinks += design.scan_sinks(net, inversions)
            if not sinks:
                chain["errors"].append(f"breaks after {where}")
                break
            if len(sinks) > 1:
                targets = ", ".join(pin if name is None else shown(name) for name, pin, _, _ in sinks[:3])
                chain["errors"].append(f"forks after {where} into {targets}")
                break
            name, pin, inversions, depth = sinks[0]
            chain["inversions"] += inversions
            chain["buffers"] += depth
            if name is None:
                if pin != f"scan_out[{index}]":
                    chain["errors"].append(f"ends on {pin}")
                break
            if name in owner:
                chain["errors"].append(f"reaches {shown(name)} again, already on chain {owner[name]}")
                break
            owner[name] = index
            chain["flops"].append(name)
            where = shown(name)
            starts = [(design.pin_net.get((name, "Q")), 0), (design.pin_net.get((name, "Q_N")), 1)]
        if not chain["flops"] and not chain["errors"]:
            chain["errors"].append("holds no flops")

    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain (first {shown(unchained[0])})")

    # Clock domains
    for index, chain in enumerate(chains):
        expected = "hclk" if index == BUS_CHAIN else "clk"
        chain["clock"] = expected
        wrong = []
        for name in chain["flops"]:
            source = design.clock_source(name)
            if source != expected:
                wrong.append((name, source))
        if wrong:
            name, source = wrong[0]
            chain["errors"].append(f"{len(wrong)} flops not clocked from {expected} "
                                   f"(first {shown(name)}, from {source})")
    return chains


# SIMULATION

def patched_cells(source, target, used_types):
    # Icarus runs the kit's models with zero delay, so a flop behind a longer clock tree
    # samples its neighbour's new Q within the same time step. A 0.1 ns delay on Q and Q_N
    # of every sequential cell avoids that race.
    text = source.read_text()
    text = re.sub(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #0.1 (\2, \3);", text, flags=re.M)
    for cell_type in used_types:
        body = re.search(rf"\bmodule {cell_type}\b(.*?)\bendmodule", text, re.S)
        if body is None or "buf #0.1 (Q" not in body.group(1):
            raise CheckError(f"could not add the Q delay to the model of {cell_type}")
    target.write_text(text)


def run_tool(command, log, timeout, work):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")


def simulate(netlist_path, chains, design, work, seed, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    # Icarus 12 leaves the delayed nets of the models' $setuphold checks undriven, and every
    # chain then reads X.
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    version = re.search(r"Icarus Verilog version (\d+)", banner)
    if version is None or int(version.group(1)) < 13:
        found = version.group(1) if version else "unknown"
        raise CheckError(f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} is version {found}")
    cells = LIBRARY / "sg13g2_stdcell" / "verilog"
    srams = LIBRARY / "sg13g2_sram" / "verilog"
    used_macros = sorted({cell_type for cell_type, _, _ in design.cells.values() if cell_type.startswith("RM_")})
    models = [srams / f"{name}.v" for name in used_macros + SRAM_CORES]
    for path in [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"] + models:
        if not path.is_file():
            raise CheckError(f"model {path} is missing")

    used_sequential = {cell_type for cell_type, _, _ in design.cells.values() if SCAN_FLOP.match(cell_type)}
    patched_cells(cells / "sg13g2_stdcell.v", work / "sg13g2_stdcell_q_delay.v", used_sequential)

    lengths = ", ".join(f"16'd{len(chain['flops'])}" for chain in reversed(chains))
    invert = "".join(str(chain["inversions"] % 2) for chain in reversed(chains))
    longest = max(len(chain["flops"]) for chain in chains)
    (work / "csd_scan_chains.svh").write_text(
        f"localparam logic [{16 * CHAINS - 1}:0] CHAIN_LENGTH = {{{lengths}}};\n"
        f"localparam logic [{CHAINS - 1}:0] CHAIN_INVERT = {CHAINS}'b{invert};\n"
        f"localparam int CHAIN_LONGEST = {longest};\n"
        f"localparam int SEED = {seed};\n")

    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "csd_scan_tb", "-o", str(work / "csd_scan.vvp"),
                       "-I", str(work), str(ROOT / "tb" / "csd_scan_tb.sv"), os.path.abspath(netlist_path),
                       str(cells / "sg13g2_udp.v"), str(work / "sg13g2_stdcell_q_delay.v")]
    compile_command += [str(path) for path in models]
    for stale in ("csd_scan.vvp", "iverilog.log", "vvp.log"):
        (work / stale).unlink(missing_ok=True)
    started = time.monotonic()
    run_tool(compile_command, work / "iverilog.log", timeout, work)
    compiled = time.monotonic()
    run_tool(["vvp", "-n", str(work / "csd_scan.vvp")], work / "vvp.log", timeout, work)
    finished = time.monotonic()
    print(f"scan_shift: compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")

    log = (work / "vvp.log").read_text()
    if "SHIFT DONE" not in log:
        raise CheckError(f"the simulation stopped before the end (log {work / 'vvp.log'})")
    results = {}
    for line in log.splitlines():
        match = re.match(r"SHIFT chain (\d+): (\d+) bits compared, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"SHIFT MISMATCH chain (\d+) cycle (\d+): (.*)", line)
        if match:
            chains[int(match.group(1))]["errors"].append(f"first mismatch at cycle {match.group(2)} ({match.group(3)})")
    for index, chain in enumerate(chains):
        if index not in results:
            raise CheckError(f"the simulation reported nothing for chain {index}")
        compared, mismatches = results[index]
        chain["compared"] = compared
        if mismatches and not chain["errors"]:
            chain["errors"].append(f"{mismatches} mismatches")
        elif mismatches:
            chain["errors"][-1] += f", {mismatches} mismatches in {compared} bits"


# BROKEN CHAIN

def broken_copy(netlist, chains, chain_index, pin, target):
    flops = chains[chain_index]["flops"]
    if not flops:
        raise CheckError(f"chain {chain_index} has no flop to break")
    name = flops[len(flops) // 2]
    start, end = netlist.cells[name][2][pin]
    target.write_text(netlist.text[:start] + "1'b0" + netlist.text[end:])
    return name


# MAIN

def report(chains, failures, simulated):
    for index, chain in enumerate(chains or []):
        status = "FAIL" if chain["errors"] else "PASS"
        note = f", {'; '.join(chain['errors'])}" if chain["errors"] else ""
        compared = f", compared {chain['compared']}" if "compared" in chain else ""
        print(f"chain {index} ({chain['clock']}): flops {len(chain['flops'])}, buffers {chain['buffers']}, "
              f"inversions {chain['inversions']}{compared}, {status}{note}")
    for failure in failures:
        print(f"scan_shift: {failure}")
    failed = failures + [f"chain {index}" for index, chain in enumerate(chains or []) if chain["errors"]]
    if not simulated:
        failed.append("shift simulation not run")
    if failed:
        print(f"scan_shift: FAIL ({'; '.join(failed)})")
        return 1
    print("scan_shift: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a csd gate-level netlist")
    parser.add_argument("netlist", nargs="?", default="build/csd/9_final.v")
    parser.add_argument("--work", default=None, help="run folder (default build/scan_shift/run)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--trace-only", action="store_true", help="skip the simulation")
    breaks = parser.add_mutually_exclusive_group()
    breaks.add_argument("--break", dest="break_chain", type=int, metavar="N",
                        help="tie the SCD pin of the middle flop of chain N low in a copy of the netlist")
    breaks.add_argument("--break-enable", type=int, metavar="N",
                        help="tie the SCE pin of the middle flop of chain N low in a copy of the netlist")
    arguments = parser.parse_args()

    started = time.monotonic()
    broken = arguments.break_chain if arguments.break_chain is not None else arguments.break_enable
    if broken is None:
        default_work = "run"
    else:
        default_work = "break" if arguments.break_chain is not None else "break_enable"
    work = Path(os.path.abspath(arguments.work or ROOT / "build" / "scan_shift" / default_work))
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    chains = None
    simulated = False
    try:
        netlist_path = Path(arguments.netlist)
        if not netlist_path.is_file():
            raise CheckError(f"netlist {netlist_path} is missing")
        model_files = [LIBRARY / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
        model_files += [LIBRARY / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAM_MACROS]
        for path in model_files:
            if not path.is_file():
                raise CheckError(f"model {path} is missing")
        directions = model_pins(model_files)

        netlist = Netlist(netlist_path, "csd")
        print(f"scan_shift: {netlist_path}, {len(netlist.cells)} instances")

        if broken is not None:
            if not 0 <= broken < CHAINS:
                raise CheckError(f"there is no chain {broken}")
            intact = trace_chains(Design(netlist, directions), [])
            if intact is None:
                raise CheckError("the chains of the intact netlist cannot be found")
            pin = "SCD" if arguments.break_chain is not None else "SCE"
            netlist_path = work / "broken.v"
            name = broken_copy(netlist, intact, broken, pin, netlist_path)
            print(f"scan_shift: {shown(name)}/{pin} of chain {broken} tied low in {netlist_path}")
            netlist = Netlist(netlist_path, "csd")

        design = Design(netlist, directions)
        chains = trace_chains(design, failures)
        structural = chains is not None and not failures and not any(chain["errors"] for chain in chains)
        if structural and not arguments.trace_only:
            simulate(netlist_path, chains, design, work, arguments.seed, arguments.timeout)
            simulated = True
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        traceback.print_exc()
        failures.append(f"crashed with {type(error).__name__}: {error}")
    print(f"scan_shift: {time.monotonic() - started:.0f} s in total")
    return report(chains, failures, simulated)


if __name__ == "__main__":
    sys.exit(main())
