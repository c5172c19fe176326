rtl/mbist_ctrl.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/sram_64x256.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeram7_128x64.sv
sim/macros/fakeram7_256x32.sv
sim/macros/fakeram7_64x256.sv
tests/unit/mbist_unit_tb.sv
rtl/cta_macro_clock_gate.sv
sim/cells/ICGx5_ASAP7_75t_SL.sv
