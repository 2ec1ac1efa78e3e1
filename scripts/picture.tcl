foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros without nets, pins or names, fine enough that every cell is drawn
if {[info exists ::env(IMAGE_FILE)]} {
  save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/* false} \
    -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
}

# routing congestion of a global route without timing, gcell by gcell, with the macros that it must pass over
if {[info exists ::env(HEATMAP_FILE)]} {
  source $::env(MAKE_TRACKS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  # the heat map is filled only once it has been drawn
  save_image -width 200 -display_option [list "Heat Maps/Routing Congestion" true] $::env(HEATMAP_FILE).png
  gui::dump_heatmap Routing $::env(HEATMAP_FILE)
  set blocks [open $::env(HEATMAP_FILE).blocks w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  close $blocks
}
