include = ["signoff/maputo_cta_compact.limits.toml", "signoff/maputo_cta_compact.power.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
flow = "build/maputo_cta_compact/eco"

[files]
synth = "$flow/synth/maputo_cta.v"
def = "$flow/results/asap7/maputo_cta_compact/base/6_final.def"
gds = "$flow/results/asap7/maputo_cta_compact/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# functional pins during shift, at the budgets that func and bist give them
[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name = "blob_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "aresetn"
modes = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

[[inserted]]
hold = { "spare_clock_gate/ENA" = 1 }
stage = "layout"
reason = "spare cells are added after global placement and feed only scan inputs, which scan_en = 0 masks. In functional use their clock gate is shut by an enable flip-flop with its data tied high, and a spare flip-flop that holds a power-up value matches no RTL register, so the check could not decide 32 of them; with the gate held open each loads its tied-low data, and no other register's next state depends on the gate"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous at the pin and enters the core only through the two-stage synchronizer in u_reset_sync"

[[crossing]]
scheme = "static"
from = ["bist_mode"]
reason = "bist_mode changes only while rst_n holds the core in reset, and each mode fixes it by case analysis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch sits where a scan chain passes from one clock tree to the other, to hold the shifted bit for half a cycle"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface specification ignores the byte address bits of every access"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# hand-off views and the pin map, committed from make views-commit LEVEL=maputo_cta_compact
[[rebuilt]]
committed = "views/maputo_cta_compact/*.lef"
built = "build/maputo_cta_compact/views/*.lef"

[[rebuilt]]
committed = "views/maputo_cta_compact/*.lib"
built = "build/maputo_cta_compact/views/*.lib"

[[rebuilt]]
committed = "views/maputo_cta_compact/*.sdc"
built = "build/maputo_cta_compact/views/*.sdc"

[[rebuilt]]
committed = "doc/pin_map_compact.rst"
built = "build/maputo_cta_compact/views/pin_map.rst"

# standard cells, clock gates and spare cells included, no higher than maputo_cta's release 2.0 layout on the same
# workload
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.29
