# port budgets count from the mean clock arrival at the registers, which the constraints find only once the tree
# exists, so they are read again before the timing repair that the clock tree step skips
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
