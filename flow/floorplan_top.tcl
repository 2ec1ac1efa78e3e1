source $::env(FLOW_DIR)/load.tcl

set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# slices and band SRAMs
set slices {}
set mac_banks {}
set endpoint_banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "lofa_slice" && [regexp {u_slice([0-9]+)} $name -> index]} {
    dict set slices $index $inst
  } elseif {[regexp {g_mac\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set mac_banks $index $inst
  } elseif {[regexp {g_endpoint\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set endpoint_banks $index $inst
  }
}
if {[dict size $slices] != 4 || [dict size $mac_banks] != 16 || [dict size $endpoint_banks] != 4} {
  error "floorplan: found [dict size $slices] slices, [dict size $mac_banks] MAC banks and [dict size $endpoint_banks] endpoint banks"
}

# outline
# four slices stacked with the band in the middle, strips on the west and east edges, twice as tall as wide
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set strip $::env(BLOCK_STRIP)
set margin $::env(BLOCK_MARGIN)
set channel $::env(BLOCK_CHANNEL)
set width [expr {$slice_width + 2 * $strip}]
set height [expr {2 * $width}]
set band_height [expr {$height - 2 * $margin - 4 * $slice_height - 4 * $channel}]
set band_bottom [expr {$margin + 2 * $slice_height + 2 * $channel}]
set band_top [expr {$band_bottom + $band_height}]
puts [format "outline %.3f x %.3f um, slices %.3f x %.3f um, band %.3f um" $width $height $slice_width $slice_height $band_height]

# the grid draws no rail on the die's edge, so the core stops a row short of the north edge
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set row_height [microns [$site getHeight]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area "0 0 $width $height" \
  -core_area "0 0 $width [expr {$height - $row_height}]"
source $::env(MAKE_TRACKS)

# slices
# 0 and 1 south of the band, 2 and 3 north of it and mirrored about x, so that each slice's band edge faces the band
set slice_y [list $margin [expr {$margin + $slice_height + $channel}] [expr {$band_top + $channel}] \
  [expr {$band_top + 2 * $channel + $slice_height}]]
foreach index {0 1 2 3} orient {R0 R0 MX MX} {
  set inst [dict get $slices $index]
  place_macro -macro_name [$inst getName] -location "$strip [lindex $slice_y $index]" -orientation $orient
}

# band SRAMs
# way 0 with endpoint banks 0 and 1 along the band's south edge, way 1 with endpoint banks 2 and 3 along its north
# edge, each bank above its partner of the other way; every pair faces its pins (west edge of N) across a channel
# that holds the logic of both banks, and the pairs share the rest of the width equally
# the endpoint pairs stand in the middle of each row, and their channel is wider, so that with the strip between the
# rows it forms a column for the table writer, the learn queue and the configuration unit
set south_row [concat [lmap index {0 1 2 3} {dict get $mac_banks $index}] [dict get $endpoint_banks 0] \
  [dict get $endpoint_banks 1] [lmap index {4 5 6 7} {dict get $mac_banks $index}]]
set north_row [concat [lmap index {8 9 10 11} {dict get $mac_banks $index}] [dict get $endpoint_banks 2] \
  [dict get $endpoint_banks 3] [lmap index {12 13 14 15} {dict get $mac_banks $index}]]
set bank_master [[lindex $south_row 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channels [list $::env(MACRO_PAIR_CHANNEL) $::env(MACRO_PAIR_CHANNEL) $::env(ENDPOINT_PAIR_CHANNEL) \
  $::env(MACRO_PAIR_CHANNEL) $::env(MACRO_PAIR_CHANNEL)]
set gap [expr {double($slice_width)}]
foreach channel $channels {
  set gap [expr {$gap - 2 * $bank_width - $channel}]
}
set gap [expr {$gap / [llength $channels]}]
puts [format "band pairs %.3f um apart" $gap]

set x_step [expr {8 * [microns [[lindex [$block getRows] 0] getSpacing]]}]
foreach row [list $south_row $north_row] y [list $band_bottom [expr {$band_top - $bank_height}]] {
  set x [expr {$strip + $gap / 2}]
  foreach channel $channels {west east} $row {
    set west_x [expr {round($x / $x_step) * $x_step}]
    set east_x [expr {round(($x + $bank_width + $channel) / $x_step) * $x_step}]
    place_macro -macro_name [$west getName] -location "$west_x $y" -orientation MY
    place_macro -macro_name [$east getName] -location "$east_x $y" -orientation R0
    set x [expr {$x + 2 * $bank_width + $channel + $gap}]
  }
}

# rows and taps
set halo $::env(MACRO_ROWS_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins
# every lane port faces its slice's own pin across the strip, at the same height, so that it runs straight
# through the port buffers; the clock enters at the southwest corner on the south edge, next to the resets,
# the reference clock and the scan ports
set slice_bits {}
foreach mterm [$slice_master getMTerms] {
  if {[regexp {^(.+)\[[0-9]+\]$} [$mterm getName] -> bus]} {
    dict incr slice_bits $bus
  }
}
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^((rx|tx)_[a-z_]+)\[([0-9]+)\]$} $name -> bus side bit]} continue
  set index [expr {$bit / [dict get $slice_bits $bus]}]
  set slice_pin [[dict get $slices $index] findITerm "$bus\[[expr {$bit % [dict get $slice_bits $bus]}]\]"]
  set box [$slice_pin getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {$side eq "rx" ? 0 : $width}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location "$x $y" -force_to_die_boundary
  dict set placed $name 1
}

# the scan ports of the chains through slices 2 and 3 sit on the north edge, the rest on the south edge
set slice_chains [dict get $slice_bits scan_in]
set south_names [list clk rst_n scan_en test_mode ref_clk ref_rst_n]
set north_names {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]} $bterm -> direction chain]} {
    set slice [expr {$chain / $slice_chains}]
    if {$slice == 2 || $slice == 3} {
      lappend north_names $bterm
    } else {
      lappend south_names $bterm
    }
  }
}
set step [expr {4 * 0.048}]
foreach names [list $south_names $north_names] y [list 0 $height] {
  set x $step
  foreach name $names {
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location "$x $y" -force_to_die_boundary
    dict set placed $name 1
    set x [expr {$x + $step}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# long nets
# the slices leave only M7 free above them, so the nets of slices 0 and 3, which cross slices 1 and 2 to reach the
# band, and the scan nets, which run between the south edge and every slice, are kept off the lowest layers, and
# estimates and repair price them as the long wires they are; the clock, scan enable and test mode become trees
# later, and the lane ports only cross the strips
set long_nets {}
foreach index {0 3} {
  foreach iterm [[dict get $slices $index] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|scan_en|test_mode|rx_|tx_)} [[$iterm getMTerm] getName]]} continue
    dict set long_nets [$net getName] 1
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set long_nets [[$bterm getNet] getName] 1
  }
}
set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets [dict keys $long_nets]]
puts "[dict size $long_nets] long nets on $::env(LONG_NET_LAYERS)"

# tie cells
# the slices' constant inputs take a tie cell each, beside the pin, since one tie would cross three slices
# they stand on the pins for now, off the rows, so placement takes them as unplaced
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus UNPLACED
  }
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
