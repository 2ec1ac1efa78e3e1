source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
source $::env(FLOW_DIR)/cts_constraints.tcl

# repair on extracted wires
# the level's hook gives the step, which repairs, routes again and extracts in rounds
if {[llength [info procs repair_routed]] == 0} {
  error "route_repair: the level's hook gives no repair_routed step"
}
repair_routed

drt::check_drc -output_file $out/drc.rpt

write_db $out/route_repair.odb
write_def $out/route_repair.def
