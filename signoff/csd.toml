include = ["signoff/csd.limits.toml", "signoff/csd_power.toml"]
design = "design.json"
patience = 4

# An earlier database can be judged with -D stage=6_cts.
[vars]
stage = "9_final"

[files]
synth = "build/csd/1_synth.v"
odb = "build/csd/$stage.odb"
gds = "build/csd/$stage.gds"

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

# The flow inserts spare cells that the RTL lacks. Their flops have a tied data input and feed
# only their scan successor, so no output or register depends on them in functional mode, and
# rtl and equiv compare the rest without an entry (a trial on a placed database passed both).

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
