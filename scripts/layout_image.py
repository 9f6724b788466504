import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = ["u_loader", "u_lane0", "u_corr", "u_stat", "u_select", "u_result", "u_regs"]
COLORS = {
    "u_loader": 0x1f77b4,
    "u_lane0": 0xff7f0e,
    "u_corr": 0x2ca02c,
    "u_stat": 0xd62728,
    "u_select": 0x9467bd,
    "u_result": 0x8c564b,
    "u_regs": 0xe377c2,
    "SRAM wrappers": 0x17becf,
    "other": 0xb4b4b4,
    "spare cells": 0x000000,
    "clock gates": 0xffd700,
}
WIDTH = 900
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(def_file, wanted):
    # Whole statements up to their semicolon, for the sections asked for
    sections = collections.defaultdict(list)
    header = {}
    section = None
    statement = ""
    wanted = set(wanted)
    done = set()
    with open(def_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if not wanted - done:
                    break
                if words[0] in wanted:
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    header[words[0]] = words
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    break
                continue
            if words[0] == "END" and words[1:] == [section]:
                done.add(section)
                section = None
                continue
            statement += " " + line.strip()
            if statement.endswith(";"):
                sections[section].append(statement.strip())
                statement = ""
    if "UNITS" not in header or "DIEAREA" not in header:
        sys.exit(f"image: {def_file} has no UNITS or DIEAREA line")
    dbu = 1.0 / float(header["UNITS"][3])
    corners = [int(value) for match in POINT.findall(" ".join(header["DIEAREA"])) for value in match]
    return dbu, db.Box(*corners[:4]), sections


def def_components(sections, sizes, dbu):
    macros = {}
    cells = {}
    for text in sections["COMPONENTS"]:
        words = text.split()
        if "PLACED" not in words and "FIXED" not in words:
            continue
        name, master = words[1], words[2]
        x, y = (int(value) for value in POINT.search(text).groups())
        orient = words[words.index(")") + 1]
        width, height = (round(size / dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13_"):
            macros[name] = box
        else:
            cells[name] = box
    return macros, cells


def lef_sizes():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lef_files = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lef_files += [f"{sram}/{name}" for name in sorted(os.listdir(sram)) if name.startswith("RM_IHPSG13_")]
    sizes = {}
    for lef in lef_files:
        master = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def glyphs(text):
    # The vector font of klayout.db has capitals only, so labels are taken from the view's
    # bitmap font instead. The text is drawn once off screen and its pixels become unit boxes,
    # which scale and turn with the layout. A capital is 12 pixels high.
    width, height, below = 16 * len(text) + 8, 40, 8
    layout = db.Layout()
    cell = layout.create_cell("text")
    cell.shapes(layout.layer(1, 0)).insert(db.Text(text, 0, 0))
    cell.shapes(layout.layer(2, 0)).insert(db.Box(-4000, -below * 1000, (width - 4) * 1000, (height - below) * 1000))
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("default-font-size", "2"), ("text-color", "#000000")]:
        view.set_config(key, value)
    properties = lay.LayerProperties()
    properties.source = "1/0"
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0, db.DBox(-4, -below, width - 4, height - below))
    region = db.Region()
    for row in range(height):
        for column in range(width):
            if pixels.pixel(column, row) & 0xffffff != 0xffffff:
                x, y = column - 4, height - below - 1 - row
                region.insert(db.Box(x, y, x + 1, y + 1))
    # The view marks the text's origin with the pixel at (0, 0).
    region -= db.Region(db.Box(0, 0, 1, 1))
    region.merge()
    if region.is_empty():
        sys.exit(f"image: the bitmap font drew nothing for {text}")
    return region


def label(shapes, text, x, y, height, dbu, rotate=False, align="center"):
    region = glyphs(text)
    region.transform(db.ICplxTrans(height / 12.0 / dbu))
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    dx = {"left": x - box.left, "center": x - box.center().x, "right": x - box.right}[align]
    region.move(dx, y - box.center().y)
    shapes.insert(region)
    return region.bbox()


def macro_labels(shapes, macros, dbu, height=36):
    # Upright macros are too narrow for their name, so it turns with them.
    boxes = []
    for name, box in macros.items():
        short = name.removesuffix(".u_macro")
        boxes.append(label(shapes, short, box.center().x, box.center().y, height, dbu, rotate=box.height() > box.width()))
    return boxes


def show(view, source, fill, frame, width=1, filled=True):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)


def new_view(layout=None):
    view = lay.LayoutView()
    if layout is not None:
        view.show_layout(layout, False)
        view.clear_layers()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("cell-box-visible", "false")]:
        view.set_config(key, value)
    return view


def save(view, box, dbu, image_file):
    height = round(WIDTH * box.height() / box.width())
    view.save_image_with_options(image_file, WIDTH, height, 0, 2, 0, box.to_dtype(dbu), False)
    print(f"image: wrote {image_file} ({WIDTH} x {height}, {os.path.getsize(image_file)} bytes)")


def main():
    def_file, image_file = sys.argv[1], sys.argv[2]
    dbu, die, sections = read_def(def_file, ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"))
    macros, cells = def_components(sections, lef_sizes(), dbu)
    if not cells or not macros:
        sys.exit(f"image: {def_file} has no placed cells or no macros")

    pins = {}
    for text in sections["PINS"]:
        words = text.split()
        if "SPECIAL" in words or ("PLACED" not in words and "FIXED" not in words):
            continue
        (left, bottom), (right, top), (x, y) = [tuple(int(value) for value in match) for match in POINT.findall(text)[:3]]
        orient = words[words.index(")", words.index("PLACED" if "PLACED" in words else "FIXED")) + 1]
        if orient != "N":
            sys.exit(f"image: pin {words[1]} has orientation {orient}, and only N is drawn")
        pins[words[1]] = db.Box(x + left, y + bottom, x + right, y + top)

    regions = []
    for text in sections["REGIONS"]:
        corners = [tuple(int(value) for value in match) for match in POINT.findall(text)]
        regions += [db.Box(*low, *high) for low, high in zip(corners[0::2], corners[1::2])]
    if not regions:
        sys.exit(f"image: {def_file} has no region")

    # UNITS BY NAME
    # The first part of a hierarchical name is the unit. Synthesized cells (_123_) and the
    # flow's buffers, tie cells and scan cells have flat names.
    wrappers = {re.split(r"[./]", name)[0] for name in macros}
    unit_of = {}
    for name in cells:
        head = re.split(r"[./]", name)[0]
        if "spare_" in name:
            unit_of[name] = "spare cells"
        elif re.search(r"gate\.u_cell$", name):
            unit_of[name] = "clock gates"
        elif head == name:
            continue
        elif head in UNITS:
            unit_of[name] = head
        elif head in wrappers:
            unit_of[name] = "SRAM wrappers"
        else:
            unit_of[name] = "other"
    unit_of.update((name, "SRAM wrappers") for name in macros)
    missing = [unit for unit in UNITS if unit not in unit_of.values()]
    if missing:
        sys.exit(f"image: no cell of {', '.join(missing)} in {def_file}")
    named = len(unit_of) - len(macros)

    # UNITS BY CONNECTION
    # A cell with a flat name takes the unit that most of its neighbours on signal nets have,
    # round by round outwards from the named cells. A macro pin counts for the SRAM wrappers.
    # Scan inputs are left out because the chains run across units, and so are nets of more
    # than 32 pins. A unit that is a group of its own keeps its hierarchy and names every one
    # of its cells, so it takes none this way.
    grouped = set()
    for text in sections["GROUPS"]:
        members = text.split(" + ")[0].split()[2:]
        grouped |= {unit_of.get(member) for member in members}
    neighbours = collections.defaultdict(list)
    for text in sections["NETS"]:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
        members = [inst for inst, pin in connections if (inst in cells or inst in macros) and pin not in ("SCD", "SCE")]
        if len(members) < 2 or len(members) > 32:
            continue
        net_unit = re.split(r"[./]", text.split()[1])[0]
        for inst in members:
            if net_unit in UNITS:
                neighbours[inst].append(net_unit)
            neighbours[inst] += [member for member in members if member != inst]

    while True:
        found = {}
        for name in cells:
            if name in unit_of:
                continue
            votes = collections.Counter()
            for neighbour in neighbours[name]:
                unit = neighbour if neighbour in UNITS else unit_of.get(neighbour)
                if unit and unit not in ("other", "clock gates") and unit not in grouped:
                    votes[unit] += 1
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
    for name in cells:
        unit_of.setdefault(name, "other")
    counts = collections.Counter(unit_of[name] for name in cells)
    print(f"image: {len(cells)} cells, {named} by name, {len(macros)} macros, {len(pins)} pins")
    print("image: " + ", ".join(f"{unit} {counts[unit]}" for unit in COLORS))

    # DRAWING
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("csd")
    kinds = list(COLORS) + ["die", "macro", "region", "plate", "pins", "label"]
    layer = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}
    shapes = top.shapes(layer["label"])
    um = round(1 / dbu)

    # Clock gates are drawn larger than they are, to be seen at this scale.
    for name, box in cells.items():
        if unit_of[name] == "clock gates":
            box = box.enlarged(5 * um, 5 * um)
        top.shapes(layer[unit_of[name]]).insert(box)
    top.shapes(layer["die"]).insert(die)
    for box in macros.values():
        top.shapes(layer["macro"]).insert(box)
    macro_labels(shapes, macros, dbu)
    for box in regions:
        top.shapes(layer["region"]).insert(box)
        text = label(shapes, "u_select region", box.center().x, box.top + 24 * um, 30, dbu)
        top.shapes(layer["plate"]).insert(text.enlarged(6 * um, 4 * um))

    # Pin windows
    groups = [
        ("cm in", lambda name: name.startswith("cm_")),
        ("mf in", lambda name: name.startswith("mf_")),
        ("res out", lambda name: name.startswith("res_")),
        ("AHB", lambda name: name.startswith("h") or name == "irq"),
        ("clk, rst_n", lambda name: name in ("clk", "rst_n")),
        ("scan", lambda name: name.startswith("scan_") or name == "test_mode"),
    ]
    bar = 14 * um
    gap = 8 * um
    west = []
    for title, member in groups:
        boxes = [box for name, box in pins.items() if member(name)]
        if not boxes:
            sys.exit(f"image: no pin of the {title} group in {def_file}")
        span = boxes[0]
        for box in boxes[1:]:
            span += box
        if span.bottom >= die.top - um:
            window = db.Box(span.left, die.top + gap, span.right, die.top + gap + bar)
            label(shapes, title, window.center().x, window.top + 28 * um, 36, dbu)
        elif span.right <= die.left + um:
            window = db.Box(die.left - gap - bar, span.bottom, die.left - gap, max(span.top, span.bottom + 4 * um))
            west.append((window.center().y, title))
        else:
            sys.exit(f"image: the {title} pins are on neither the north nor the west edge")
        top.shapes(layer["pins"]).insert(window)

    # West labels stand beside their windows, pushed apart where two windows are close.
    previous = None
    for y, title in sorted(west):
        if previous is not None and y < previous + 56 * um:
            y = previous + 56 * um
        label(shapes, title, die.left - 2 * gap - bar, y, 32, dbu, align="right")
        previous = y

    # Legend
    for number, unit in enumerate(COLORS):
        x = die.left + (number % 5) * die.width() // 5
        y = die.bottom - (55 + 58 * (number // 5)) * um
        top.shapes(layer[unit]).insert(db.Box(x, y - 15 * um, x + 30 * um, y + 15 * um))
        label(shapes, unit, x + 45 * um, y, 32, dbu, align="left")

    # VIEW
    # Layers are drawn in this order, each over the ones before.
    styles = {unit: (color, color, 1, True) for unit, color in COLORS.items()}
    styles["clock gates"] = (COLORS["clock gates"], 0x000000, 1, True)
    styles["die"] = (0x000000, 0x606060, 1, False)
    styles["macro"] = (0xe8e8e8, 0x202020, 2, True)
    styles["region"] = (0x000000, 0x000000, 3, False)
    styles["plate"] = (0xffffff, 0xffffff, 1, True)
    styles["pins"] = (0x000000, 0x000000, 1, True)
    styles["label"] = (0x000000, 0x000000, 1, True)
    view = new_view(layout)
    for number, kind in enumerate(kinds):
        show(view, f"{number + 1}/0", *styles[kind])
    view.max_hier()
    save(view, top.bbox().enlarged(20 * um, 20 * um), dbu, image_file)


if __name__ == "__main__":
    main()
