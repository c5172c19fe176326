read_db $::env(FLOW_DATABASE)
set views $::env(FLOW_VIEWS)

# abstract and netlist without physical cells
write_abstract_lef -bloat_occupied_layers $views/maputo_cta.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/maputo_cta.v

# the platform's extraction rules hold one model, so both corners get the same parasitics
extract_parasitics -ext_model_file $::env(FLOW_RC_RULES)
foreach corner {slow fast} {
  write_spef $views/maputo_cta_$corner.spef
}
