`verilator_config

// scan_in and scan_mode are wired when the chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/maputo_cta.sv" -match "*'scan_in'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/maputo_cta.sv" -match "*'scan_mode'"

// the two address bits below the 32-bit word
lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_lite_slave.sv" -match "*'s_axi_awaddr'[1:0]"
lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_lite_slave.sv" -match "*'s_axi_araddr'[1:0]"
