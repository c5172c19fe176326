set clk_period 1250
set aclk_period 2500
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# The test pins have no case analysis here, so that placement and repair see the shift and bist paths as well as the functional ones.
# Shift runs both clocks at 10 ns, so the scan pins' budgets count over eight clk or four aclk periods.
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
# shift takes eight clk periods
set_multicycle_path -setup 8 -from $scan_inputs -to [get_clocks clk]
# hold stays at the edge that launches the shift
set_multicycle_path -hold -end 7 -from $scan_inputs -to [get_clocks clk]
# shift takes four aclk periods
set_multicycle_path -setup 4 -from $scan_inputs -to [get_clocks aclk]
# hold stays at the edge that launches the shift
set_multicycle_path -hold -end 3 -from $scan_inputs -to [get_clocks aclk]
# scan_out is sampled once a shift
set_multicycle_path -setup 8 -to [get_ports {scan_out[*]}]
# hold stays at the edge that launches the shift
set_multicycle_path -hold -end 7 -to [get_ports {scan_out[*]}]

# bist_mode is static and changes only while rst_n is low, and each sign-off mode holds it by case analysis
set_false_path -from [get_ports bist_mode]
