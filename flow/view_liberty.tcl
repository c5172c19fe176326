# one corner a session, or the fast view takes the slow clock-to-output
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name $::env(FLOW_VIEW_NAME) -cell_name maputo_cta $::env(FLOW_LIBERTY)
