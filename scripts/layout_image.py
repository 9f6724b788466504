import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
platform = f"{flow_home}/platforms/ihp-sg13g2"
sram = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{sram}/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]

config = options.lefdef_config
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# cell outlines and the u_select fence, without labels
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source.startswith("REGIONS"):
        properties.frame_color = 0xff8000
        properties.width = 3
        properties.dither_pattern = 1
    elif not properties.source.startswith("OUTLINE"):
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 580)
