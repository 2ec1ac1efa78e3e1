source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# standard-cell area once scan is in
# every DFFHQN becomes the SDFH of the same drive, so size the core for the scan flop
set cell_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $inst
    continue
  }
  set twin [$db findMaster [regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1}]]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]

# memory keep-out, each SRAM with its halo
set halo $::env(MACRO_ROWS_HALO)
set memory_area 0.0
foreach inst $memories {
  set master [$inst getMaster]
  set memory_width [expr {double([$master getWidth]) / $dbu}]
  set memory_height [expr {double([$master getHeight]) / $dbu}]
  # flush with the south edge, so no halo below
  set memory_area [expr {$memory_area + ($memory_width + 2 * $halo) * ($memory_height + $halo)}]
}

# outline
# the block stacks four slices and the band between margins and channels, and is twice as tall as
# wide, so a slice of width w is w/2 - (band + 2 margins + 4 channels - 4 strips) / 4 tall
set offset [expr {($::env(BAND_HEIGHT) + 2 * $::env(BLOCK_MARGIN) + 4 * $::env(BLOCK_CHANNEL) - 4 * $::env(BLOCK_STRIP)) / 4.0}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set x_step [expr {8 * $site_width}]
set y_step [expr {8 * $row_height}]

# outline, SRAMs, rows and taps
proc build_outline {cell_area} {
  global block dbu memories memory_area offset target x_step y_step halo width height row_height
  set width [expr {$offset + sqrt($offset * $offset + 2 * ($cell_area / $target + $memory_area))}]
  set width [expr {ceil($width / $x_step) * $x_step}]
  set height [expr {round(($width / 2 - $offset) / $y_step) * $y_step}]
  # the grid draws no rail on the die's edge, and the M5 straps stop short of the north pins (PIN_DEPTH) and their
  # band, so the core stops two rows short of the north edge, where the straps still reach the last row's rails
  initialize_floorplan -site $::env(PLACE_SITE) -die_area "0 0 $width $height" \
    -core_area "0 0 $width [expr {$height - 2 * $row_height}]"
  source $::env(MAKE_TRACKS)

  # four facing pairs along the south edge, the edge away from the band, one pair in each quarter of the
  # width; pins sit on the west edge of N, so the west SRAM of a pair is flipped (FN) to face its partner
  set channel $::env(MACRO_PAIR_CHANNEL)
  set pairs [expr {[llength $memories] / 2}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [lindex $memories [expr {2 * $pair}]]
    set east [lindex $memories [expr {2 * $pair + 1}]]
    set memory_width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set center [expr {$width * (2 * $pair + 1) / (2.0 * $pairs)}]
    set west_x [expr {round(($center - $channel / 2.0 - $memory_width) / $x_step) * $x_step}]
    set east_x [expr {round(($center + $channel / 2.0) / $x_step) * $x_step}]
    foreach inst [list $west $east] {
      $inst setPlacementStatus NONE
    }
    place_macro -macro_name [$west getName] -location "$west_x 0" -orientation MY
    place_macro -macro_name [$east getName] -location "$east_x 0" -orientation R0
  }

  # rows and taps; taps also end every row piece, so short rows beside the SRAMs keep one within reach
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $tap_area
}

# the taps are known once the rows are cut, so the outline is sized again with them
set tap_area [build_outline $cell_area]
set utilization [expr {($cell_area + $tap_area) / ($width * $height - $memory_area)}]
if {abs($utilization - $target) > 0.002} {
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
  set tap_area [build_outline [expr {$cell_area + $tap_area}]]
  set utilization [expr {($cell_area + $tap_area) / ($width * $height - $memory_area)}]
}
puts [format "outline %.3f x %.3f um, %d SRAMs, scan cell area %.1f um2, taps %.1f um2, utilization %.1f%%" \
  $width $height [llength $memories] $cell_area $tap_area [expr {100 * $utilization}]]

# pins
# receive lanes on the west edge and transmit lanes on the east edge, lane 0 to the south, in bit order,
# so that the top can meet each one on a straight wire; the clock sits at the middle of the west edge with
# the reset, strap and test pins; searches, configuration and map access face the band on the north edge
proc port_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
}

# the bits of one lane, bus by bus, each bus split evenly over the lanes
proc lane_bits {buses lane lanes} {
  set bits {}
  foreach bus $buses {
    set width [expr {[llength [get_ports -quiet "$bus\[*\]"]] / $lanes}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$bus\[[expr {$lane * $width + $bit}]\]"
    }
  }
  return $bits
}

# each pin reaches PIN_DEPTH into the slice, past the pin band (below), so that the slice's own wires meet it
# inside and the top's outside
proc pin_size {layer_name edge} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pin_width [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$edge in {west east}} {
    return [list $::env(PIN_DEPTH) $pin_width]
  }
  return [list $pin_width $::env(PIN_DEPTH)]
}

proc place_row {names layer edge from to {gap {}}} {
  global width height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set length [expr {$to - $from}]
  if {$gap ne ""} {
    lassign $gap gap_from gap_to
    set length [expr {$length - ($gap_to - $gap_from)}]
  }
  set step [expr {$length / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$gap ne "" && $position > $gap_from} {
      set position [expr {$position + $gap_to - $gap_from}]
      set gap {}
    }
    switch $edge {
      west { set location "0 $position" }
      east { set location "$width $position" }
      north { set location "$position $height" }
      south { set location "$position 0" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -pin_size [pin_size $layer $edge]
    set position [expr {$position + $step}]
  }
}

set lanes [llength [get_ports rx_valid*]]
set middle_names [concat rst_n cfg_lane_en scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
set middle_span [expr {([llength $middle_names] + 1) * 4 * 0.048}]
set middle_from [expr {($height - $middle_span) / 2}]
set middle_to [expr {$middle_from + $middle_span}]

# each lane gets an equal share of the edge, the middle group cut out of it
set rx_names {}
set tx_names {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend rx_names {*}[lane_bits {rx_ready rx_valid rx_sop rx_eop rx_empty rx_data} $lane $lanes]
  lappend tx_names {*}[lane_bits {tx_ready tx_valid tx_sop tx_eop tx_empty tx_data} $lane $lanes]
}
place_row $rx_names $::env(IO_PLACER_H) west 0.5 [expr {$height - 0.5}] "$middle_from $middle_to"
place_row $tx_names $::env(IO_PLACER_H) east 0.5 [expr {$height - 0.5}]

# clk at the exact middle, the rest of the group around it
set half [expr {[llength $middle_names] / 2}]
place_row [lrange $middle_names 0 [expr {$half - 1}]] $::env(IO_PLACER_H) west $middle_from [expr {$height / 2 - 0.2}]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location "0 [expr {$height / 2}]" -force_to_die_boundary \
  -pin_size [pin_size $::env(IO_PLACER_H) west]
place_row [lrange $middle_names $half end] $::env(IO_PLACER_H) west [expr {$height / 2 + 0.2}] $middle_to

set band_names {}
set search_buses {srch_req_valid srch_req_kind srch_req_tag srch_req_key srch_req_flood srch_req_src_kind
  srch_req_src_addr srch_req_credit srch_rsp_valid srch_rsp_kind srch_rsp_tag srch_rsp_hit srch_rsp_drop srch_rsp_ep_id
  srch_rsp_ep_kind srch_rsp_ep_addr srch_rsp_ep_nexthop}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend band_names {*}[lane_bits $search_buses $lane $lanes]
}
foreach pattern {cfg_req_* cfg_rsp_* map_wr_* map_rd_*} {
  lappend band_names {*}[port_bits $pattern]
}
place_row $band_names $::env(IO_PLACER_V) north 2.0 [expr {$width - 2.0}]

# every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the slice's edge"
  }
}

# pin bands
# along each edge with pins, a band of PIN_BAND um holds none of the slice's own wires on the metal layers next to
# the pins' layer, nor on the pins' layer between the pins (clear of each pin by the wide-metal spacing that an
# obstruction takes); the abstract leaves the band open (flow/abstract_pins.py), so that the top's router reaches
# each pin's outer part from outside or from above without meeting a wire that the abstract cannot show, while the
# slice's own wires meet the pin's inner part
set band [expr {round($::env(PIN_BAND) * $dbu)}]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $die_x1} {
        set edge east
      } elseif {[$box yMax] == $die_y1} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } else {
        error "floorplan: pin [$bterm getName] is on no edge"
      }
      set along [expr {$edge in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
      dict lappend edge_pins "$edge [[$box getTechLayer] getName]" $along
    }
  }
}

# a box across the band of an edge, from a to b along it
proc band_box {edge a b} {
  global band die_x1 die_y1
  switch $edge {
    west { return [list 0 $a $band $b] }
    east { return [list [expr {$die_x1 - $band}] $a $die_x1 $b] }
    north { return [list $a [expr {$die_y1 - $band}] $b $die_y1] }
    south { return [list $a 0 $b $band] }
  }
}

set obstructions 0
dict for {key spans} $edge_pins {
  lassign $key edge layer_name
  set layer [$tech findLayer $layer_name]
  set number [$layer getRoutingLevel]
  set length [expr {$edge in {west east} ? $die_y1 : $die_x1}]
  foreach level [list [expr {$number - 1}] [expr {$number + 1}]] {
    set neighbour [$tech findRoutingLayer $level]
    if {$neighbour eq "NULL"} continue
    odb::dbObstruction_create $block $neighbour {*}[band_box $edge 0 $length]
    incr obstructions
  }
  set spacing [expr {round($::env(PIN_BAND_CLEARANCE) * $dbu)}]
  set from 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$a - $spacing > $from} {
      odb::dbObstruction_create $block $layer {*}[band_box $edge $from [expr {$a - $spacing}]]
      incr obstructions
    }
    set from [expr {$b + $spacing}]
  }
  if {$from < $length} {
    odb::dbObstruction_create $block $layer {*}[band_box $edge $from $length]
    incr obstructions
  }
  puts "pin band: $edge edge, [llength $spans] pins on $layer_name, $::env(PIN_BAND) um"
}
puts "pin band obstructions: $obstructions"

write_db $out/floorplan.odb
write_def $out/floorplan.def
