# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 40 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk aclk}]

# clk and aclk may reach the pins up to 50 ps apart, so paths between them carry that skew on top of the margins above
set_clock_uncertainty -setup 90 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 90 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 60 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 60 -from [get_clocks aclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their delays take a wider derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
