# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# dsp pose and result ports, north edge
set dsp_inputs [get_ports {dsp_pose_valid dsp_pose_data[*] dsp_result_ready}]
set dsp_outputs [get_ports {dsp_pose_ready dsp_result_valid dsp_result_data[*]}]
set_input_delay {*}$core_clock -max 810 $dsp_inputs
set_input_delay {*}$core_clock -min 0 $dsp_inputs
set_output_delay {*}$core_clock -max 810 $dsp_outputs
set_output_delay {*}$core_clock -min 0 $dsp_outputs

# blob stream, west edge
set blob_inputs [get_ports {blob_valid blob_camera[*] blob_data[*]}]
set blob_outputs [get_ports blob_ready]
set_input_delay {*}$core_clock -max 560 $blob_inputs
set_input_delay {*}$core_clock -min 0 $blob_inputs
set_output_delay {*}$core_clock -max 560 $blob_outputs
set_output_delay {*}$core_clock -min 0 $blob_outputs

# axi4-lite, axi reset, interrupt and bist pins, south edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready aresetn bist_mode}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq bist_done bist_fail}]
set_input_delay {*}$axi_clock -max 1250 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1250 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan, south edge
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 4000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 4000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# rst_n is asynchronous at the pin and feeds only the reset synchronizer, which takes any arrival, so its wire to the first stage is held to one clk period
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# the synchronizer resolves a late change, so an asynchronous input has no hold check
set_false_path -hold -from [get_ports rst_n]
