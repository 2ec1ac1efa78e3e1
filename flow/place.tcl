source $::env(FLOW_DIR)/load.tcl

# a level's placement regions hold its units where the data flow puts them during global placement; they are
# dropped after it, so that repair buffers, which join no region, and legalization may use the whole core
if {[info exists ::env(PLACE_REGIONS_TCL)]} {
  source $::env(FLOW_DIR)/$::env(PLACE_REGIONS_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $out/place.odb
write_def $out/place.def
