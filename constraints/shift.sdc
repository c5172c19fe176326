set clk_period 10000
set aclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# chains reach scan_out only in scan mode
set_case_analysis 1 [get_ports scan_mode]
# flip-flops capture their scan inputs
set_case_analysis 1 [get_ports scan_en]
# memories keep their functional inputs during shift
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] ports.sdc]
