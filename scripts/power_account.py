#!/usr/bin/env python3
"""Power by cell class and unit from a sign-off power run and the final netlist."""

import argparse
import collections
import os
import re
import statistics
import sys

CLOCK_DENSITY = {"clk": 2.0e9 / 8.138, "hclk": 2.0e8}

UNIT_NAMES = {
    "u_lane0": "lane",
    "u_corr": "correlation",
    "u_stat": "statistic",
    "u_select": "selection",
    "u_loader": "loader",
    "u_result": "result",
    "u_regs": "registers (AHB)",
}


def fail(message):
    sys.exit(f"power_account: {message}")


# LIBERTY
def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions[cell] = {}
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


# NETLIST
def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    start = text.find(");", text.find("module "))
    body = text[start + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for found in pattern.finditer(body):
        master, name, pins = found.groups()
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def read_powers(path):
    powers = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            powers[clean(fields[0])] = (fields[1], *map(float, fields[2:6]))
    return powers


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            found = pattern.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def unit_of(name):
    found = re.match(r"(u_[a-z0-9_]+)[./]", name)
    if not found:
        return None
    unit = found.group(1)
    if re.match(r"u_(res_f\d_[ab]|corr_[ab]|thr)$", unit):
        return "SRAM wrappers"
    if unit in ("u_rst_sync",):
        return "registers (AHB)" if "hreset" in name else "reset"
    return UNIT_NAMES.get(unit, unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("signoff", help="the sign-off run's folder with power/ and activity/")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--groups", help="TSV of register groups to write")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    instances = read_netlist(args.netlist)
    powers = read_powers(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))

    missing = [name for name in powers if name not in instances]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, first {missing[0]}")

    def pin_activity(name, pin):
        return activity.get(f"{name}.{pin}".replace("/", "."))

    def outputs(master):
        if master not in directions:
            fail(f"no Liberty cell {master}")
        return [pin for pin, kind in directions[master].items() if kind == "output"]

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        out = outputs(master)
        for pin, net in pins.items():
            if pin in out:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # CLOCK NETWORK
    # Buffers, inverters and delay cells whose input is on a clock net carry the clock on;
    # a gate starts a gated branch.
    clock_net = {"clk": ("clk", None), "hclk": ("hclk", None)}
    clock_cell = {}
    queue = collections.deque(["clk", "hclk"])
    while queue:
        net = queue.popleft()
        domain, gate = clock_net[net]
        for name, pin in loads[net]:
            master, pins = instances[name]
            if re.match(r"sg13g2_(buf|inv|dlygate|dlyb)", master) and pin == "A":
                branch = gate
            elif master.startswith("sg13g2_slgcp") and pin == "CLK":
                branch = name
            else:
                continue
            clock_cell[name] = (domain, gate if branch == gate else name)
            for out in outputs(master):
                net_out = pins.get(out)
                if net_out and net_out not in clock_net:
                    clock_net[net_out] = (domain, branch)
                    queue.append(net_out)

    registers = {}
    for name, (master, pins) in instances.items():
        if re.match(r"sg13g2_s?dfr", master):
            net = pins.get("CLK")
            if net not in clock_net:
                fail(f"flop {name} has no clock from the tree")
            registers[name] = clock_net[net]

    def kind_of(name):
        domain, gate = registers[name]
        if "spare" in name:
            return "spare"
        if gate is not None:
            return "gated"
        if re.search(r"\$_(S)?DFF(SR)?E_", name):
            return "enable, free leaf"
        return "plain, free leaf"

    # CLOCK PIN
    # A flop whose data and output hold still draws only its clock pin's power. Its internal
    # energy per clock edge, from the idle flops on free leaves, is the clock pin's at Q low.
    idle = []
    for name in registers:
        if not instances[name][0].startswith("sg13g2_sdfrbpq") or registers[name][1] is not None:
            continue
        q_activity = pin_activity(name, "Q") or (None, None)
        d_density = (pin_activity(name, "D") or (None,))[0]
        clock_density = (pin_activity(name, "CLK") or (0,))[0]
        if q_activity[0] == 0 and d_density == 0 and clock_density > 0:
            idle.append(powers[name][1] / clock_density)
    if len(idle) < 20:
        fail(f"only {len(idle)} idle flops to measure the clock pin")
    energy_per_edge = statistics.median(idle)

    # HOLD MULTIPLEXERS
    # The cell that drives D, or one level ahead of it, and reads the flop's own Q.
    hold = {}
    enable_of = {}
    for name in registers:
        if "$_DFFE_" not in name and "$_SDFFE_" not in name and "$_DFFSRE_" not in name:
            continue
        master, pins = instances[name]
        d_net = pins.get("D")
        q_net = pins.get("Q")
        first = driver.get(d_net, (None,))[0]
        found = None
        if first:
            if q_net in instances[first][1].values():
                found = first
            else:
                for pin, net in instances[first][1].items():
                    source = driver.get(net, (None,))[0]
                    if pin not in outputs(instances[first][0]) and source and q_net in instances[source][1].values():
                        found = source
                        break
        if found:
            hold[found] = name
            mux_master, mux_pins = instances[found]
            if mux_master.startswith("sg13g2_mux2"):
                enable_of[name] = (mux_pins["S"], "A1" if mux_pins.get("A1") == q_net else "A0")

    # UNITS OF UNNAMED LOGIC
    # Each unnamed cell takes the unit of the nearest register or macro that it feeds.
    unit = {}
    queue = collections.deque()
    for name, (master, pins) in instances.items():
        named = unit_of(name)
        if named:
            unit[name] = named
            if name in registers or master.startswith("RM_"):
                queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = instances[name]
        out = outputs(master)
        for pin, net in pins.items():
            if pin in out or net not in driver:
                continue
            source = driver[net][0]
            if source not in unit and source not in registers and source not in clock_cell:
                unit[source] = unit[name]
                queue.append(source)

    # CLASSES
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])

    def add(cls, name, total, internal=0.0, switching=0.0):
        row = table[cls]
        row[0] += 1
        row[1] += total
        row[2] += internal
        row[3] += switching

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, set(), None])
    for name, (cell, internal, switching, leakage, total) in powers.items():
        master, pins = instances[name]
        if name in clock_cell:
            domain, gate = clock_cell[name]
            if master.startswith("sg13g2_slgcp"):
                add("clock gates", name, total, internal, switching)
            elif name.startswith("delaybuf"):
                add(f"clock delay buffers at the root ({domain})", name, total, internal, switching)
            elif gate is None:
                add(f"clock buffers, free branches ({domain}, {master})", name, total, internal, switching)
            else:
                add(f"clock buffers, gated branches ({domain})", name, total, internal, switching)
            continue
        if master.startswith("RM_"):
            add("SRAM macros", name, total, internal, switching)
            continue
        if name in registers:
            domain, gate = registers[name]
            kind = kind_of(name)
            clock_part = energy_per_edge * pin_activity(name, "CLK")[0]
            add(f"flops ({kind})", name, total, internal, switching)
            base = re.sub(r"(\[\d+\])?\$_\w+$", "", name)
            group = groups[base]
            group[0] += 1
            group[1] += clock_part
            group[2] += total
            group[3].add(kind)
            if name in enable_of:
                group[4] = enable_of[name]
            by_unit[unit.get(name, "other")][1] += 0
            continue
        if "spare" in name:
            add("spare cells and taps" if "spare_tap" in name else "spare cells", name, total, internal, switching)
            continue
        if name in hold:
            add("hold multiplexers of enable flops", name, total, internal, switching)
            continue
        if re.match(r"sg13g2_(dlygate|dlyb)", master):
            add("hold delay cells", name, total, internal, switching)
            continue
        if re.match(r"sg13g2_buf_", master):
            add("repair and port buffers", name, total, internal, switching)
            continue
        if re.match(r"sg13g2_(fill|decap|antenna|tie)", master):
            add("ties, diodes and fill", name, total, internal, switching)
            continue
        owner = unit.get(name, "unattributed")
        add(f"combinational, {owner}", name, total, internal, switching)
        by_unit[owner][0] += 1
        by_unit[owner][1] += total

    grand = sum(row[1] for row in table.values())
    print(f"account: total {grand * 1e3:.3f} mW over {len(powers)} instances")
    print(f"account: flop clock pin at Q low {energy_per_edge * 1e15:.2f} fJ per edge (median of {len(idle)} idle flops)")
    print(f"account: {len(hold)} hold multiplexer cells found for "
          f"{sum(1 for n in registers if '$_DFFE_' in n)} enable flops, {len(enable_of)} with a mux2 select")
    for cls in sorted(table, key=lambda key: -table[key][1]):
        count, total, internal, switching = table[cls]
        print(f"class\t{cls}\t{count}\t{total * 1e3:.3f}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}")

    if args.groups:
        with open(args.groups, "w") as file:
            file.write("group\tflops\tclock_pin_mw\ttotal_mw\tkind\tenable_net\tenable_duty\tload_pin\n")
            for base, (count, clock_part, total, kinds, enable) in sorted(groups.items(), key=lambda item: -item[1][1]):
                net, load_pin = enable if enable else ("", "")
                duty = ""
                if net:
                    source = driver.get(net)
                    if source:
                        duty = f"{(pin_activity(*source) or ('', ''))[1]}"
                file.write(f"{base}\t{count}\t{clock_part * 1e3:.4f}\t{total * 1e3:.4f}\t{','.join(sorted(kinds))}\t{net}\t{duty}\t{load_pin}\n")


if __name__ == "__main__":
    main()
