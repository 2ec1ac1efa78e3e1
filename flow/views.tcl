source $::env(FLOW_DIR)/load.tcl

set corner $::env(CORNERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
read_spef $::env(SPEF_FILE)
source $::env(FLOW_DIR)/cts_constraints.tcl

# each layer in use is closed over the whole block; the make rule opens it again over the pins
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
