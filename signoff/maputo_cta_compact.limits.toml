kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # power on M8 and M9

[power.macro_mw]                # each macro accessed every cycle
fakeram_256x64 = 2.0
fakeram7_128x64 = 2.0
fakeram7_256x32 = 2.0
fakeram7_64x256 = 3.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# ports
[[timing.port]]
name = "dsp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name = "blob_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "aresetn"
modes = ["func", "bist"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# throughput, inlier latency and bist length
[[goal]]
figure = "hypothesis_lane_cycles"
value = "bench_hypothesis_cycles * bench_projection_lanes"
max = 192                       # 96 cycles for a 48-led hypothesis on two lanes

[[goal]]
figure = "bench_inlier_latency_cycles"
max = 20

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# outline of the compact part: 3:2, at least 20% below maputo_cta's 37,897 um2 (about 68.5% start utilization); fixed exactly at its floorplan
[[goal]]
figure = "die_area_um2"
max = 30300

# one projection lane, as in maputo_cta
[[goal]]
figure = "bench_projection_lanes"
min = 1
max = 1
