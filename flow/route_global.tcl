source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# global_route ends in an error on any overflow, so a crowded die never reaches the detailed router
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/cts_constraints.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair on routed estimates, then route again what the repair moved
# at the top the design repair also buffers every long net and every net over a slice, which added 64,000 buffers
# and overflowed the band, so a level can leave it to the repair before the tree (GRT_REPAIR_DESIGN = 0)
if {$::env(GRT_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
}

estimate_parasitics -global_routing
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# cells that the timing repair made smaller can break the slew limits again
if {$::env(GRT_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_timing.rpt
check_placement

# the repaired design routed afresh, which must also end without overflow
global_route -congestion_report_file $out/congestion_final.rpt -verbose

write_db $out/global_route.odb
write_def $out/global_route.def

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/cts_report.tcl
report_checks -path_delay max -group_path_count 20 -format end > $out/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt
