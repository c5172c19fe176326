rtl/maputo_cta_pkg.sv
rtl/assoc_distance.sv
rtl/cta_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/assoc_lane.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
sim/macros/fakeram7_128x64.sv
sim/macros/fakeram7_256x32.sv
tests/unit/assoc_lane_tb.sv
rtl/cta_macro_clock_gate.sv
sim/cells/ICGx5_ASAP7_75t_SL.sv
