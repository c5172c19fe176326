set clk_period 1250
set aclk_period 2500
source [file join [file dirname [info script]] clocks.sdc]

# scan off while the memories are tested
set_case_analysis 0 [get_ports scan_mode]
# flip-flops capture functional data
set_case_analysis 0 [get_ports scan_en]
# memories take their inputs from the bist command registers
set_case_analysis 1 [get_ports bist_mode]
# scan_in reaches only the scan inputs of the chains, which capture nothing while scan_en is low, but the Liberty checks SI whatever SE holds
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] ports.sdc]
