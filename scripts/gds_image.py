import os
import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

view = lay.LayoutView()
view.load_layout(gds_file)
view.load_layer_props(f"{flow_home}/platforms/ihp-sg13g2/sg13g2.lyp")
view.max_hier()

# Fill and the cells' inner layers hide the routing at this scale, so only metal is drawn.
shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
for layer in view.each_layer():
    layer.visible = layer.name.split(".")[0] in shown and layer.name.endswith(".drawing")

view.zoom_fit()
view.save_image(image_file, 900, 578)
print(f"image: wrote {image_file}")
