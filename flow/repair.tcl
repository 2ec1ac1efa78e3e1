source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# slews and loads at B0's data limit
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# setup at the slow corner, then hold with B0's margin at every corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# figures of the placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.rpt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]

# nets that B0's 80 ps would still count
set_max_transition 80 [current_design]
report_check_types -max_slew -violators > $out/slew_80ps.rpt

# congestion and timing on a first global route, which is not kept
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
