rtl/maputo_cta_pkg.sv
rtl/cta_sync.sv
rtl/reset_ctrl.sv
rtl/axi_lite_slave.sv
rtl/axi_core_bridge.sv
rtl/cta_regs.sv
tests/unit/regs_axi_tb.sv
