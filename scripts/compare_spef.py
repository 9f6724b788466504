#!/usr/bin/env python3
import argparse
import os
import sys

RESISTANCE_TOLERANCE = 1e-9  # relative, floating point of a unit change only

# UNITS
CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0}  # to fF
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}  # to ohm
TIME_UNITS = {"NS": 1.0, "PS": 1e-3}  # to ns
INDUCTANCE_UNITS = {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}

HEADER_KEYWORDS = (
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
)
REQUIRED_KEYWORDS = (
    "*SPEF", "*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
    "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
)
COMPARED_KEYWORDS = ("*DESIGN", "*DESIGN_FLOW")
DIRECTIONS = ("I", "O", "B")

ASPECTS = ("header", "nets", "ports", "connections", "nodes", "resistors", "capacitances", "totals")


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("name", "start", "lines", "total", "connections", "nodes",
                 "ground", "coupling", "resistors")


class Spef:
    def __init__(self, path, label):
        self.label = label
        self.file = open(path, encoding="latin-1")
        self.line_number = 0
        self.header = {}
        self.names = {}
        self.ports = {}
        self.read_head()

    def fail(self, message, line_number=None):
        raise SpefError(f"cannot parse {self.label} line {line_number or self.line_number}: {message}")

    def next_line(self):
        for line in self.file:
            self.line_number += 1
            text = line.strip()
            if text:
                return text
        return None

    # HEADER
    def read_head(self):
        line = self.next_line()
        if line is None or not line.startswith("*SPEF"):
            self.fail("no *SPEF line at the top")
        while line is not None and line.split()[0] not in ("*NAME_MAP", "*PORTS", "*D_NET"):
            keyword, _, value = line.partition(" ")
            if keyword not in HEADER_KEYWORDS:
                self.fail(f"unexpected line in the header: {line[:80]}")
            if keyword in self.header:
                self.fail(f"{keyword} given twice")
            self.header[keyword] = " ".join(value.split())
            line = self.next_line()
        if line != "*NAME_MAP":
            self.fail("no *NAME_MAP section")
        missing = [keyword for keyword in REQUIRED_KEYWORDS if keyword not in self.header]
        if missing:
            self.fail(f"the header has no {', '.join(missing)}")

        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]
        if self.divider not in "./|:" or len(self.divider) != 1:
            self.fail(f"*DIVIDER {self.divider} is not one of . / | :")
        if self.delimiter not in "./|:" or len(self.delimiter) != 1 or self.delimiter == self.divider:
            self.fail(f"*DELIMITER {self.delimiter} is not one of . / | : apart from the divider")
        bus = self.header["*BUS_DELIMITER"].replace(" ", "")
        if len(bus) == 1:
            bus += {"[": "]", "{": "}", "(": ")", "<": ">"}.get(bus, "")
        if len(bus) != 2 or bus[0] not in "[{(<" or bus[1] not in "]})>":
            self.fail(f"*BUS_DELIMITER {self.header['*BUS_DELIMITER']} is not understood")
        self.bus = bus
        self.plain = self.bus == "[]"
        self.capacitance_scale = self.unit("*C_UNIT", CAPACITANCE_UNITS)
        self.resistance_scale = self.unit("*R_UNIT", RESISTANCE_UNITS)
        self.time_scale = self.unit("*T_UNIT", TIME_UNITS)
        self.unit("*L_UNIT", INDUCTANCE_UNITS)

        # NAME MAP
        names = self.names
        line = self.next_line()
        while line is not None and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
            tokens = line.split()
            if len(tokens) != 2 or tokens[0][0] != "*" or not tokens[0][1:].isdigit():
                self.fail(f"unexpected line in the name map: {line[:80]}")
            index = tokens[0][1:]
            if index in names:
                self.fail(f"name map index {tokens[0]} given twice")
            names[index] = self.canonical(tokens[1])
            line = self.next_line()
        if line != "*PORTS":
            self.fail("no *PORTS section")

        # PORTS
        line = self.next_line()
        while line is not None and not line.startswith("*D_NET"):
            tokens = line.split()
            if len(tokens) < 2 or tokens[1] not in DIRECTIONS:
                self.fail(f"unexpected line in the ports: {line[:80]}")
            port = self.node(tokens[0], self.line_number)
            if port in self.ports:
                self.fail(f"port {tokens[0]} given twice")
            self.ports[port] = (("*P", tokens[1], self.attributes(tokens[2:], self.line_number)), self.line_number)
            line = self.next_line()
        if line is None:
            self.fail("no *D_NET section")
        self.first_net = line

    def unit(self, keyword, units):
        parts = self.header[keyword].split()
        try:
            value = float(parts[0])
        except (ValueError, IndexError):
            value = None
        if value is None or len(parts) != 2 or parts[1].upper() not in units or value <= 0:
            self.fail(f"{keyword} {self.header[keyword]} is not understood")
        return value * units[parts[1].upper()]

    # NAMES
    # The block is flat, so a divider and a plain '/' in a name are taken for the same
    # character. OpenROAD writes a '/' of a flat name unescaped whatever *DIVIDER says.
    def canonical(self, name):
        if "\\" not in name and self.plain:
            return name.replace(self.divider, "/") if self.divider != "/" else name
        characters = []
        position = 0
        while position < len(name):
            character = name[position]
            if character == "\\" and position + 1 < len(name):
                escaped = name[position + 1]
                characters.append(escaped if escaped in "/|" else "\\" + escaped)
                position += 2
                continue
            if character == self.divider:
                characters.append("/")
            elif character == self.bus[0]:
                characters.append("[")
            elif character == self.bus[1]:
                characters.append("]")
            elif character in "[]":
                characters.append("\\" + character)
            else:
                characters.append(character)
            position += 1
        return "".join(characters)

    def node(self, token, line_number):
        if token[0] == "*":
            index, separator, pin = token[1:].partition(self.delimiter)
            name = self.names.get(index)
            if name is None:
                self.fail(f"{token} is not in the name map", line_number)
            if separator:
                return name + ":" + (pin if self.plain else self.canonical(pin))
            return name
        position = self.last_delimiter(token)
        if position < 0:
            return self.canonical(token)
        return self.canonical(token[:position]) + ":" + self.canonical(token[position + 1:])

    def last_delimiter(self, token):
        position = token.rfind(self.delimiter)
        while position >= 0:
            backslashes = 0
            while position - backslashes > 0 and token[position - backslashes - 1] == "\\":
                backslashes += 1
            if backslashes % 2 == 0:
                return position
            position = token.rfind(self.delimiter, 0, position)
        return -1

    def number(self, token, line_number):
        try:
            return float(token)
        except ValueError:
            self.fail(f"{token} is not a number", line_number)

    def attributes(self, tokens, line_number):
        found = []
        position = 0
        while position < len(tokens):
            tag = tokens[position]
            if tag == "*C" and position + 2 < len(tokens):
                found.append(("*C", self.number(tokens[position + 1], line_number),
                              self.number(tokens[position + 2], line_number)))
                position += 3
            elif tag == "*L" and position + 1 < len(tokens):
                found.append(("*L", self.number(tokens[position + 1], line_number) * self.capacitance_scale))
                position += 2
            elif tag == "*S" and position + 2 < len(tokens):
                found.append(("*S", self.number(tokens[position + 1], line_number) * self.time_scale,
                              self.number(tokens[position + 2], line_number) * self.time_scale))
                position += 3
            elif tag == "*D" and position + 1 < len(tokens):
                found.append(("*D", tokens[position + 1]))
                position += 2
            else:
                self.fail(f"connection attribute {tag} is not understood", line_number)
        return tuple(found)

    # NETS
    def nets(self):
        line = self.first_net
        while line is not None:
            if not line.startswith("*D_NET"):
                self.fail(f"unexpected line between nets: {line[:80]}")
            start = self.line_number
            lines = [line + "\n"]
            for raw in self.file:
                self.line_number += 1
                lines.append(raw)
                if raw.startswith("*END"):
                    break
            else:
                self.fail("the file ends inside a net", start)
            tokens = line.split()
            if len(tokens) != 3:
                self.fail(f"unexpected net header: {line[:80]}", start)
            yield self.node(tokens[1], start), start, lines
            line = self.next_line()

    def parse_net(self, name, start, lines):
        net = Net()
        net.name = name
        net.start = start
        net.lines = lines
        net.total = self.number(lines[0].split()[2], start) * self.capacitance_scale
        connections = net.connections = {}
        nodes = net.nodes = {}
        ground = net.ground = {}
        coupling = net.coupling = {}
        resistors = net.resistors = {}
        node = self.node
        capacitance_scale = self.capacitance_scale
        resistance_scale = self.resistance_scale
        section = None
        line_number = start
        for raw in lines[1:]:
            line_number += 1
            tokens = raw.split()
            if not tokens:
                continue
            first = tokens[0]

            # SECTIONS
            if first[0] == "*":
                if len(tokens) == 1 and first in ("*CONN", "*CAP", "*RES", "*END"):
                    expected = {None: "*CONN", "*CONN": "*CAP", "*CAP": "*RES", "*RES": "*END"}[section]
                    if first != expected:
                        self.fail(f"{first} where {expected} was expected in net {name}", line_number)
                    section = first
                    continue
                if first not in ("*P", "*I", "*N") or len(tokens) < 2:
                    self.fail(f"unexpected line in net {name}: {raw.strip()[:80]}", line_number)
                if section != "*CONN":
                    self.fail(f"connection outside a *CONN section in net {name}: {raw.strip()[:80]}", line_number)

                # CONNECTIONS
                pin = node(tokens[1], line_number)
                if first == "*N":
                    value = ("*N", "", self.attributes(tokens[2:], line_number))
                else:
                    if len(tokens) < 3 or tokens[2] not in DIRECTIONS:
                        self.fail(f"connection without a direction in net {name}", line_number)
                    value = (first, tokens[2], self.attributes(tokens[3:], line_number))
                if pin in connections:
                    self.fail(f"connection {tokens[1]} given twice in net {name}", line_number)
                connections[pin] = (value, line_number)
                nodes.setdefault(pin, line_number)
                continue

            # CAPACITORS
            if section == "*CAP":
                if len(tokens) == 3 and first.isdigit():
                    one = node(tokens[1], line_number)
                    value = self.number(tokens[2], line_number) * capacitance_scale
                    nodes.setdefault(one, line_number)
                    known = ground.get(one)
                    ground[one] = (value + known[0], known[1]) if known else (value, line_number)
                    continue
                if len(tokens) == 4 and first.isdigit():
                    one = node(tokens[1], line_number)
                    other = node(tokens[2], line_number)
                    key = one + " " + other if one < other else other + " " + one
                    value = self.number(tokens[3], line_number) * capacitance_scale
                    known = coupling.get(key)
                    coupling[key] = (value + known[0], known[1]) if known else (value, line_number)
                    continue

            # RESISTORS
            elif section == "*RES" and len(tokens) == 4 and first.isdigit():
                one = node(tokens[1], line_number)
                other = node(tokens[2], line_number)
                key = one + " " + other if one < other else other + " " + one
                value = self.number(tokens[3], line_number) * resistance_scale
                nodes.setdefault(one, line_number)
                nodes.setdefault(other, line_number)
                resistors.setdefault(key, []).append((value, line_number))
                continue

            self.fail(f"unexpected line in net {name}: {raw.strip()[:80]}", line_number)
        if section != "*END":
            self.fail(f"net {name} ends without *END", line_number)
        return net


def describe(connection):
    words = [connection[1]]
    for attribute in connection[2]:
        words.extend(f"{value:g}" if isinstance(value, float) else value for value in attribute)
    return " ".join(words)


class Comparison:
    def __init__(self, first, second, tolerance):
        self.first = first
        self.second = second
        self.tolerance = tolerance
        self.counts = dict.fromkeys(ASPECTS, 0)
        self.differences = dict.fromkeys(ASPECTS, 0)
        self.examples = {}
        self.ground_count = 0
        self.coupling_count = 0
        self.worst_relative = 0.0
        self.worst_absolute = 0.0
        self.worst_total = 0.0
        self.worst_total_relative = 0.0

    def differ(self, aspect, message):
        self.differences[aspect] += 1
        self.examples.setdefault(aspect, message)

    def quote(self, spef, net, line_number):
        return f"{spef.label} line {line_number} '{net.lines[line_number - net.start].strip()}'"

    def both(self, net_a, line_a, net_b, line_b):
        return f"{self.quote(self.first, net_a, line_a)} against {self.quote(self.second, net_b, line_b)}"

    # HEADER AND PORTS
    def compare_head(self):
        self.counts["header"] = len(COMPARED_KEYWORDS)
        for keyword in COMPARED_KEYWORDS:
            value_a = self.first.header.get(keyword)
            value_b = self.second.header.get(keyword)
            if value_a != value_b:
                self.differ("header", f"{keyword} {value_a} in {self.first.label} against {value_b} in {self.second.label}")

        ports_a = self.first.ports
        ports_b = self.second.ports
        self.counts["ports"] = len(ports_a.keys() | ports_b.keys())
        for port, (value, line_number) in sorted(ports_a.items(), key=lambda item: item[1][1]):
            other = ports_b.get(port)
            if other is None:
                self.differ("ports", f"port {port} only in {self.first.label} (line {line_number})")
            elif not self.same_connection(value, other[0]):
                self.differ("ports", f"port {port}, {describe(value)} in {self.first.label} line {line_number} "
                            f"against {describe(other[0])} in {self.second.label} line {other[1]}")
        for port, (value, line_number) in sorted(ports_b.items(), key=lambda item: item[1][1]):
            if port not in ports_a:
                self.differ("ports", f"port {port} only in {self.second.label} (line {line_number})")

    def same_connection(self, value_a, value_b):
        if value_a[:2] != value_b[:2] or len(value_a[2]) != len(value_b[2]):
            return False
        for attribute_a, attribute_b in zip(value_a[2], value_b[2]):
            if attribute_a[0] != attribute_b[0] or len(attribute_a) != len(attribute_b):
                return False
            if attribute_a[0] == "*D":
                if attribute_a[1] != attribute_b[1]:
                    return False
                continue
            for number_a, number_b in zip(attribute_a[1:], attribute_b[1:]):
                if abs(number_a - number_b) > self.tolerance * max(abs(number_a), abs(number_b)):
                    return False
        return True

    # NETS
    def compare_net(self, net_a, net_b):
        name = net_a.name
        self.counts["nets"] += 1

        # TOTAL
        self.counts["totals"] += 1
        apart = abs(net_a.total - net_b.total)
        largest = max(abs(net_a.total), abs(net_b.total))
        if apart > self.worst_total:
            self.worst_total = apart
        if apart and apart / largest > self.worst_total_relative:
            self.worst_total_relative = apart / largest
        if apart > self.tolerance * largest:
            self.differ("totals", f"total of net {name}, {net_a.total:.6g} fF against {net_b.total:.6g} fF, "
                        + self.both(net_a, net_a.start, net_b, net_b.start))

        # CONNECTIONS
        self.counts["connections"] += len(net_a.connections.keys() | net_b.connections.keys())
        for pin, (value, line_number) in net_a.connections.items():
            other = net_b.connections.get(pin)
            if other is None:
                self.differ("connections", f"connection {pin} of net {name} only in {self.quote(self.first, net_a, line_number)}")
            elif not self.same_connection(value, other[0]):
                self.differ("connections", f"connection {pin} of net {name} differs, " + self.both(net_a, line_number, net_b, other[1]))
        for pin, (value, line_number) in net_b.connections.items():
            if pin not in net_a.connections:
                self.differ("connections", f"connection {pin} of net {name} only in {self.quote(self.second, net_b, line_number)}")

        # NODES
        nodes_a = net_a.nodes
        nodes_b = net_b.nodes
        if nodes_a.keys() == nodes_b.keys():
            self.counts["nodes"] += len(nodes_a)
        else:
            self.counts["nodes"] += len(nodes_a.keys() | nodes_b.keys())
            for node in sorted(nodes_a.keys() - nodes_b.keys(), key=nodes_a.get):
                self.differ("nodes", f"node {node} of net {name} only in {self.quote(self.first, net_a, nodes_a[node])}")
            for node in sorted(nodes_b.keys() - nodes_a.keys(), key=nodes_b.get):
                self.differ("nodes", f"node {node} of net {name} only in {self.quote(self.second, net_b, nodes_b[node])}")

        # CAPACITORS
        self.ground_count += self.compare_capacitors("capacitance to ground at", net_a, net_b, net_a.ground, net_b.ground)
        self.coupling_count += self.compare_capacitors("coupling capacitance", net_a, net_b, net_a.coupling, net_b.coupling)

        # RESISTORS
        resistors_b = net_b.resistors
        for key, values in net_a.resistors.items():
            self.counts["resistors"] += len(values)
            others = resistors_b.get(key)
            where = key.replace(" ", " to ")
            if others is None:
                for value, line_number in values:
                    self.differ("resistors", f"resistor {where} of net {name} only in {self.quote(self.first, net_a, line_number)}")
                continue
            if len(values) != len(others):
                self.counts["resistors"] += max(0, len(others) - len(values))
                self.differ("resistors", f"{len(values)} resistors {where} of net {name} against {len(others)}, "
                            + self.both(net_a, values[0][1], net_b, others[0][1]))
                continue
            if len(values) > 1:
                values = sorted(values)
                others = sorted(others)
            for (value, line_number), (other, other_line) in zip(values, others):
                if abs(value - other) > RESISTANCE_TOLERANCE * max(abs(value), abs(other)):
                    self.differ("resistors", f"resistor {where} of net {name}, {value:.6g} ohm against {other:.6g} ohm, "
                                + self.both(net_a, line_number, net_b, other_line))
        for key, others in resistors_b.items():
            if key not in net_a.resistors:
                self.counts["resistors"] += len(others)
                for value, line_number in others:
                    self.differ("resistors", f"resistor {key.replace(' ', ' to ')} of net {name} only in {self.quote(self.second, net_b, line_number)}")

    def compare_capacitors(self, kind, net_a, net_b, capacitors_a, capacitors_b):
        tolerance = self.tolerance
        count = len(capacitors_a)
        for key, (value, line_number) in capacitors_a.items():
            other = capacitors_b.get(key)
            if other is None:
                self.differ("capacitances", f"{kind} {key.replace(' ', ' to ')} of net {net_a.name} only in {self.quote(self.first, net_a, line_number)}")
                continue
            apart = abs(value - other[0])
            if not apart:
                continue
            largest = max(abs(value), abs(other[0]))
            if apart > self.worst_absolute:
                self.worst_absolute = apart
            if apart / largest > self.worst_relative:
                self.worst_relative = apart / largest
            if apart > tolerance * largest:
                self.differ("capacitances", f"{kind} {key.replace(' ', ' to ')} of net {net_a.name}, {value:.6g} fF against {other[0]:.6g} fF, "
                            + self.both(net_a, line_number, net_b, other[1]))
        for key, (value, line_number) in capacitors_b.items():
            if key not in capacitors_a:
                count += 1
                self.differ("capacitances", f"{kind} {key.replace(' ', ' to ')} of net {net_b.name} only in {self.quote(self.second, net_b, line_number)}")
        self.counts["capacitances"] += count
        return count

    def run(self):
        self.compare_head()
        first = self.first
        second = self.second
        nets_a = first.nets()
        nets_b = second.nets()
        seen_a = set()
        seen_b = set()
        waiting_a = {}
        waiting_b = {}

        # Nets are taken in step. One that the other file has not reached yet waits, as
        # text, until its partner comes or the file ends.
        while True:
            item_a = next(nets_a, None)
            item_b = next(nets_b, None)
            if item_a is None and item_b is None:
                break
            if item_a is not None:
                if item_a[0] in seen_a:
                    first.fail(f"net {item_a[0]} given twice", item_a[1])
                seen_a.add(item_a[0])
            if item_b is not None:
                if item_b[0] in seen_b:
                    second.fail(f"net {item_b[0]} given twice", item_b[1])
                seen_b.add(item_b[0])
            if item_a is not None and item_b is not None and item_a[0] == item_b[0]:
                self.compare_net(first.parse_net(*item_a), second.parse_net(*item_b))
                continue
            if item_a is not None:
                name, start, lines = item_a
                if name in waiting_b:
                    start_b, text_b = waiting_b.pop(name)
                    self.compare_net(first.parse_net(name, start, lines),
                                     second.parse_net(name, start_b, text_b.splitlines()))
                else:
                    waiting_a[name] = (start, "".join(lines))
            if item_b is not None:
                name, start, lines = item_b
                if name in waiting_a:
                    start_a, text_a = waiting_a.pop(name)
                    self.compare_net(first.parse_net(name, start_a, text_a.splitlines()),
                                     second.parse_net(name, start, lines))
                else:
                    waiting_b[name] = (start, "".join(lines))

        # NETS ON ONE SIDE
        for spef, waiting in ((first, waiting_a), (second, waiting_b)):
            for name, (start, _) in sorted(waiting.items(), key=lambda item: item[1][0]):
                self.counts["nets"] += 1
                self.differ("nets", f"net {name} only in {spef.label} (line {start})")

    # SUMMARY
    def summary(self, aspect, label, detail=""):
        count = self.counts[aspect]
        differences = self.differences[aspect]
        if differences:
            return f"spef: {label} {count}{detail}, {differences} differ (first: {self.examples[aspect]})"
        return f"spef: {label} {count}{detail} equal"

    def report(self):
        first = self.first
        second = self.second
        design = first.header["*DESIGN"].strip('"')
        header = f"spef: header {design}"
        for keyword in ("*DIVIDER", "*C_UNIT", "*R_UNIT"):
            header += f", {keyword[1:]} {first.header[keyword]} against {second.header[keyword]}"
        print(header)
        if self.differences["header"]:
            print(f"spef: header differs ({self.examples['header']})")
        print(self.summary("nets", "nets"))
        print(self.summary("ports", "ports"))
        print(self.summary("connections", "connections"))
        print(self.summary("nodes", "nodes"))
        print(self.summary("resistors", "resistors"))

        count = self.counts["capacitances"]
        detail = f"{count} ({self.ground_count} to ground, {self.coupling_count} coupling)"
        worst = f"(worst {self.worst_relative:.1g} relative, {self.worst_absolute:.4f} fF)"
        if self.differences["capacitances"]:
            print(f"spef: capacitances {detail}, {self.differences['capacitances']} differ {worst} "
                  f"(first: {self.examples['capacitances']})")
        else:
            print(f"spef: capacitances {detail} within {self.tolerance:g} {worst}")

        line = f"spef: worst net total {self.worst_total:.4f} fF apart ({self.worst_total_relative:.1g} relative) over {self.counts['totals']} nets"
        if self.differences["totals"]:
            line += f", {self.differences['totals']} beyond {self.tolerance:g} (first: {self.examples['totals']})"
        print(line)

        # A difference in names or structure is named ahead of the values it upsets.
        for aspect in ASPECTS:
            if self.differences[aspect]:
                print(f"spef: FAIL {self.examples[aspect]}")
                return 1
        print("spef: PASS")
        return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files of the same block net by net.")
    parser.add_argument("first", help="SPEF file, such as a hand-off view")
    parser.add_argument("second", help="SPEF file to compare against, such as sign-off's file of the same corner")
    parser.add_argument("--tolerance", type=float, default=2e-5,
                        help="relative tolerance on capacitance (default 2e-5)")
    arguments = parser.parse_args()

    labels = [os.path.basename(arguments.first), os.path.basename(arguments.second)]
    if labels[0] == labels[1]:
        labels = [arguments.first, arguments.second]
    try:
        first = Spef(arguments.first, labels[0])
        second = Spef(arguments.second, labels[1])
        comparison = Comparison(first, second, arguments.tolerance)
        comparison.run()
    except (SpefError, OSError, UnicodeDecodeError) as error:
        print(f"spef: FAIL {error}")
        return 1
    return comparison.report()


if __name__ == "__main__":
    sys.exit(main())
