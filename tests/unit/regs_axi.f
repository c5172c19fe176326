rtl/maputo_cta_pkg.sv
rtl/cta_sync.sv
rtl/cta_clock_gate.sv
rtl/reset_ctrl.sv
rtl/axi_lite_slave.sv
rtl/axi_core_bridge.sv
rtl/cta_regs.sv
rtl/id_codebook.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/regs_axi_tb.sv
