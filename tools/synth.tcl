set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner, first library sets the units, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# every flip-flop must have a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters \
  -include $::env(SYNTH_INCLUDE) \
  {*}$::env(SYNTH_RTL)

# registers stay as written, with the source's polarity, so that the netlist pairs with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
