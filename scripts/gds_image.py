import os
import sys

import klayout.db as db
import klayout.lay as lay

from layout_image import def_components, label, lef_sizes, macro_labels, new_view, read_def, save, show

gds_file, def_file, image_file = sys.argv[1], sys.argv[2], sys.argv[3]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Metal1 is left out: at this scale its rails cover the rows and hide the signal layers.
metals = {
    "Metal2": 0x3b75c4,
    "Metal3": 0x2e9e4f,
    "Metal4": 0xe0861a,
    "Metal5": 0xc2378a,
    "TopMetal1": 0x707070,
}

# LAYERS
# GDS numbers come from the kit's layer properties.
kit = lay.LayoutView()
kit.load_layer_props(f"{flow_home}/platforms/ihp-sg13g2/sg13g2.lyp")
numbers = {}
for entry in kit.each_layer():
    name, _, purpose = entry.name.partition(".")
    if name in metals and purpose == "drawing":
        numbers[name] = (entry.source_layer, entry.source_datatype)
if len(numbers) != len(metals):
    sys.exit(f"image: the layer properties name no drawing layer for {', '.join(set(metals) - set(numbers))}")

stream = db.Layout()
stream.read(gds_file)
routed = stream.top_cell()
dbu = stream.dbu

# Only the shapes of the top level are taken: the routing and the grid, without the inside
# of cells and macros.
layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell(routed.name)
for name in metals:
    source = stream.find_layer(*numbers[name])
    if source is None or routed.shapes(source).is_empty():
        sys.exit(f"image: {gds_file} has no {name} at its top level")
    top.shapes(layout.layer(*numbers[name])).insert(routed.shapes(source))

# MACROS
# Names and outlines come from the routed DEF, and each must sit on a macro of the GDS.
def_dbu, die, sections = read_def(def_file, ("COMPONENTS",))
macros, _ = def_components(sections, lef_sizes(), def_dbu)
scale = db.ICplxTrans(def_dbu / dbu)
macros = {name: scale * box for name, box in macros.items()}
placed = [inst.bbox() for inst in routed.each_inst() if inst.cell.name.startswith("RM_IHPSG13_")]
for name, box in macros.items():
    if not any(abs(box.left - other.left) + abs(box.bottom - other.bottom) < 1 / dbu for other in placed):
        sys.exit(f"image: {name} of {def_file} is not a macro of {gds_file}")
if len(placed) != len(macros):
    sys.exit(f"image: {gds_file} has {len(placed)} macros and {def_file} {len(macros)}")

# DRAWING
um = round(1 / dbu)
fill = layout.layer(1000, 0)
frame = layout.layer(1001, 0)
text = layout.layer(1002, 0)
die = scale * die
top.shapes(frame).insert(die)
for box in macros.values():
    top.shapes(fill).insert(box)
    top.shapes(frame).insert(box)
macro_labels(top.shapes(text), macros, dbu)

# Legend swatches are drawn on the metal layers themselves.
for number, name in enumerate(metals):
    x = die.left + number * die.width() // len(metals)
    y = die.bottom - 50 * um
    top.shapes(layout.layer(*numbers[name])).insert(db.Box(x, y - 15 * um, x + 30 * um, y + 15 * um))
    label(top.shapes(text), name, x + 45 * um, y, 32, dbu, align="left")

# VIEW
# Macros are drawn over the straps that cross them, so that their outlines stay clear.
view = new_view(layout)
for name, color in metals.items():
    show(view, "%d/%d" % numbers[name], color, color)
show(view, "1000/0", 0xe4e4e4, 0xe4e4e4)
show(view, "1001/0", 0x000000, 0x000000, 2, filled=False)
show(view, "1002/0", 0x000000, 0x000000)
view.max_hier()
save(view, top.bbox().enlarged(20 * um, 20 * um), dbu, image_file)
