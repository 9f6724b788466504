#!/usr/bin/env python3
"""Antenna check of a whole GDS, with the metal and gates inside the macros.

The kit's antenna deck counts a diode for every layer once it is anywhere on the net, so a
gate that only a higher metal joins to its driver or diode passes. A run-time copy of the
deck counts a diode on a layer only where that layer and those below it join it to the gate.
Ratios up to 220 against the limit of 200 stand, as the flow's notes for this kit allow,
and are listed.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

STAND = 220.0

# The three edits of the kit's deck, each with the number of places that it must change.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def strict_deck(work):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        text = handle.read()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            sys.exit(f"antenna: the kit's deck has {made} places for '{pattern}', not {count}")
    text, made = re.subn(r"(?m)^( *)script_dir = .*$", rf"\1script_dir = '{deck_dir}'", text)
    if made != 1:
        sys.exit(f"antenna: the kit's deck has {made} script_dir lines, not 1")
    path = os.path.join(work, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_deck(gds, top, work, threads):
    deck = strict_deck(work)
    report = os.path.join(work, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(work, "antenna.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        sys.exit(f"antenna: klayout ended with status {status} and no report, see {log}")
    return report


LAYER_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def read_report(report):
    """Flagged gates, each with the categories and cumulative ratios that flagged it."""
    root = ElementTree.parse(report).getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        sys.exit(f"antenna: {report} has no Ant.b category, so the deck did not run to the end")
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        properties = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
            match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", text)
            if match:
                properties[match.group(1)] = float(match.group(2))
        layer = category.split("_", 1)[-1]
        ratio = properties.get(LAYER_KEYS.get(layer, ""))
        gates.setdefault(polygon, []).append((category, ratio))
    return gates


def corner(polygon):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", polygon or "")]
    if len(numbers) < 4:
        return None
    return min(numbers[0::2]), min(numbers[1::2])


def judge(gates, label):
    faults = 0
    for polygon, flagged in gates.items():
        where = corner(polygon)
        place = "at ({:.2f}, {:.2f})".format(*where) if where else "at an unread place"
        ratios = [ratio for category, ratio in flagged if ratio is not None]
        worst = max(ratios) if len(ratios) == len(flagged) else None
        stands = worst is not None and worst <= STAND and all(category.startswith("Ant.b_") for category, ratio in flagged)
        first = flagged[0][0]
        shown = f"{worst:.1f}" if worst is not None else "unread"
        print(f"antenna: {label} gate {place}, {first} and {len(flagged) - 1} higher, ratio up to {shown}: "
              + ("stands (up to 220)" if stands else "FAIL"))
        if not stands:
            faults += 1
    print(f"antenna: {label} {len(gates)} gates over the limit of 200, {faults} over 220 or unread: "
          + ("FAIL" if faults else "PASS"))
    return faults


def write_case(path):
    """Three gates under 60 um2 of Metal2 each: one without a diode, one with a diode on its
    Metal1, and one whose diode only a Metal3 bridge joins. The kit's deck passes the third."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layers = {name: layout.layer(number, 0) for name, number in
              {"activ": 1, "gatpoly": 5, "cont": 6, "metal1": 8, "metal2": 10, "via1": 19,
               "via2": 29, "metal3": 30}.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))

    for x, diode in ((0.0, None), (40.0, "Metal1"), (80.0, "Metal3")):
        box("activ", x, 0.0, x + 2.0, 1.0)
        box("gatpoly", x + 0.9, -0.5, x + 1.1, 1.6)
        box("gatpoly", x + 0.8, 1.1, x + 1.2, 1.6)
        box("cont", x + 0.92, 1.27, x + 1.08, 1.43)
        box("metal1", x + 0.8, 1.15, x + 1.2, 1.55)
        box("via1", x + 0.905, 1.255, x + 1.095, 1.445)
        box("metal2", x + 0.8, 1.15, x + 1.2, 151.15)
        if diode:
            box("activ", x + 3.0, 1.0, x + 4.0, 1.8)
            box("cont", x + 3.42, 1.32, x + 3.58, 1.48)
        if diode == "Metal1":
            box("metal1", x + 0.8, 1.15, x + 3.8, 1.55)
        if diode == "Metal3":
            box("metal1", x + 3.2, 1.15, x + 3.8, 1.55)
            box("via1", x + 3.405, 1.255, x + 3.595, 1.445)
            box("metal2", x + 3.3, 1.15, x + 3.7, 2.4)
            box("via2", x + 0.905, 2.005, x + 1.095, 2.195)
            box("via2", x + 3.405, 2.005, x + 3.595, 2.195)
            box("metal3", x + 0.8, 1.95, x + 3.7, 2.25)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="csd")
    parser.add_argument("--label", default="csd")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    if arguments.selftest:
        gds = os.path.join(arguments.work, "antenna_case.gds")
        write_case(gds)
        gates = read_report(run_deck(gds, "antenna_case", arguments.work, arguments.threads))
        faults = judge(gates, "case")
        places = sorted(round(place[0]) for place in map(corner, gates) if place)
        told_apart = faults == 2 and places == [1, 81]
        print("antenna: self-test, " + ("the gates without a diode and with one joined by Metal3 fail, "
                                        "the one with a diode on Metal1 passes" if told_apart
                                        else f"the three gates were not told apart (flagged at x = {places})"))
        return 0 if told_apart else 1

    if not arguments.gds or not os.path.exists(arguments.gds):
        sys.exit(f"antenna: no GDS at {arguments.gds}")
    gates = read_report(run_deck(os.path.abspath(arguments.gds), arguments.top, arguments.work, arguments.threads))
    return 1 if judge(gates, arguments.label) else 0


if __name__ == "__main__":
    sys.exit(main())
