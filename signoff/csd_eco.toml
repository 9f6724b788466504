include = ["signoff/csd.limits.toml", "signoff/csd_power.toml"]
name = "csd_eco"
design = "build/csd_eco/src/design.json"
patience = 4

[files]
synth = "build/csd_eco/1_synth.v"
odb = "build/csd_eco/9_final.odb"
gds = "build/csd_eco/9_final.gds"

# CHANGE ORDER
# A metal-only revision on the base's spare cells: every cell of the base keeps its master,
# place and orientation, fill included, and only wires and vias on Metal1 to Metal5 differ.
# The table takes no except list, since one would free the same cells from base_layers. That
# the connections outside u_select and its spares stay as they are is our own check
# (make eco-frozen), because logic and netlist would need u_select in an except list.
# The command holds the layers that it names unchanged, so the list names the layers above
# Metal5 that the change may not touch, and base_layers holds everything below Metal1.
[frozen]
start = "build/csd/9_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/csd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csd_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# The base's spare cells that the change leaves unused are not in the RTL. Their flops have a
# tied data input and feed only their scan successor, so no output or register depends on
# them in functional mode, and rtl and equiv compare the rest without an entry. The spares
# that the change uses carry the patched RTL's registers under the spares' names.

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "only ID (0x43534401) uses the upper half of hrdata, and these are its zero bits"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register is at most 16 bits wide, and the slave serves SEQ and NONSEQ transfers alike"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack", "u_regs.cfg_request", "u_regs.event_ack", "u_regs.event_request", "u_regs.thr_ack", "u_regs.thr_request"]
reason = "request and acknowledge of the four-phase handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stage2"]
to = ["u_regs.u_clk_ready_sync.stage1"]
reason = "the clk domain's reset state, read in the hclk domain to answer ERROR while it is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous main reset, only into the reset synchronizers of the clk domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hresetn_sync.stage1", "u_regs.u_thr_reset_sync.stage1"]
reason = "the AHB reset into the clk domain, only through reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.thr_held_data", "u_regs.thr_held_address", "u_regs.thr_held_write"]
reason = "threshold access held in the hclk domain, used only after its request has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_held"]
reason = "configuration held in the hclk domain, taken only after its request has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.thr_read_hold"]
reason = "threshold read data held in the clk domain, taken only after its acknowledge has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.event_held"]
reason = "burst and framing events held in the clk domain, taken only after their request has passed the synchronizer"
