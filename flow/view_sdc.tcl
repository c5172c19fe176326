foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

# port budgets against the built tree, written out with their reference pins
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(FLOW_VIEW_SDC)
