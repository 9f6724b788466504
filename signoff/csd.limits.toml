kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3                    # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.0                 # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORTS
[[timing.port]]
name = ["mf_*", "cm_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]            # scan pins, and every port in shift
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_max_burst_cycles"
max = 6600

[[goal]]
figure = "bench_max_turnaround_cycles"
max = 9

# OUTLINE
# 53% starting utilization at 1.6:1, from the frozen RTL: die 2,357.28 x 1,481.76 um
[[goal]]
figure = "die_area_um2"
max = 3493000

# POWER
# Traffic of the bench's workload run: first input beat at 44,877 ns, last result beat at 359,451 ns
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = 45000
to_ns = 359000

[[goal]]
figure = "power_mw"
max = 52.0
