source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

# fill
# placement keep-outs (the slice's rail ends) have served their purpose once the cells stand; fill closes every
# row, so that each n-well piece reaches a tap
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the database and DEF go out before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted wires, the parasitics read for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/final.spef
}
source $::env(FLOW_DIR)/cts_constraints.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
source $::env(FLOW_DIR)/cts_report.tcl
report_checks -path_delay max -group_path_count 20 -format end > $out/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt
