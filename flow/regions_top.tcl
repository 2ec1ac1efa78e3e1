set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO) * $dbu)}]

# band SRAMs by row, and the channel between each pair, which faces the pins of both
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_search\.g_(mac|endpoint)\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> kind index]} continue
  set box [$inst getBBox]
  dict lappend banks [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] [$inst getOrient] $kind$index]
}
set channels {}
set rows {}
dict for {row members} $banks {
  lassign $row y0 y1
  dict set rows $y0 $y1
  set members [lsort -integer -index 0 $members]
  foreach {west east} $members {
    lassign $west west_x0 west_x1 west_orient west_name
    lassign $east east_x0 east_x1 east_orient east_name
    if {$west_orient ne "MY" || $east_orient ne "R0"} {
      error "regions: $west_name and $east_name do not face each other"
    }
    dict set channels [list $west_x1 $y0 $east_x0 $y1] [list $west_name $east_name]
  }
}
if {[dict size $channels] != 10 || [dict size $rows] != 2} {
  error "regions: found [dict size $channels] bank channels in [dict size $rows] rows"
}

# strip between the rows, and the column that the endpoint channels and the strip between them form
lassign [lsort -integer [dict keys $rows]] south_bottom north_bottom
set south_top [dict get $rows $south_bottom]
set north_top [dict get $rows $north_bottom]
set band_x0 [expr {round($::env(BLOCK_STRIP) * $dbu)}]
set band_x1 [expr {[[$block getCoreArea] xMax] - $band_x0}]
dict for {box names} $channels {
  if {[string match endpoint* [lindex $names 0]]} {
    lassign $box middle_x0 y0 middle_x1 y1
  }
}

# groups by hierarchy name
# registers, clock gates and SRAMs keep the names of their units; the band's edge registers for each slice's
# search, map and configuration ports stand in the channel between the band and the slices that they serve
set edge_widths {srch_req_key 72 srch_req_src_addr 48 srch_req_flood 10 srch_req_tag 4 srch_req_valid 1
  srch_req_kind 1 srch_req_src_kind 1 slice_map_wr_data 64 slice_map_wr_index 10 slice_map_wr_target 2
  slice_map_wr_valid 1 slice_map_wr_read 1 answer_data 64 answer_valid 1}

proc unit_group {name} {
  global edge_widths
  set name [string map {\\ {}} $name]
  if {[regexp {^((?:srch_req|slice_map_wr|answer)_[a-z_]+)\[([0-9]+)\]} $name -> bus bit]} {
    set slice [expr {$bit / [dict get $edge_widths $bus]}]
    return [expr {$slice < 2 ? "edge_south" : "edge_north"}]
  }
  if {[regexp {^(cfg_req|slice_cfg_rsp)_} $name]} {
    return edge_south
  }
  if {[regexp {^u_search\.g_lane\[[0-9]+\]\.} $name]} {
    return lanes
  }
  if {[regexp {^u_search\.g_mac\[([0-9]+)\]\.} $name -> index]} {
    return mac$index
  }
  if {[regexp {^u_config\.cfg_rsp_} $name]} {
    return config_south
  }
  if {[regexp {^(u_search|u_learn_queue|u_table_writer|u_config|u_aging|u_endpoint_port)\.} $name]} {
    return middle
  }
  return ""
}

set members {}
foreach inst [$block getInsts] {
  set group [unit_group [$inst getName]]
  if {$group ne ""} {
    dict set members $inst $group
  }
}

# logic cells carry no hierarchy name, so each one joins the group whose registers or SRAM its output reaches,
# where that is a single group
proc inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set cone_owner {}
foreach {inst group} $members {
  set nets [inputs $inst]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $members $driver] || [$master isBlock] || [$master isSequential]} continue
      if {[dict exists $cone_owner $driver]} {
        if {[dict get $cone_owner $driver] ne $group} {
          dict set cone_owner $driver shared
        }
        continue
      }
      dict set cone_owner $driver $group
      lappend nets {*}[inputs $driver]
    }
  }
}

# a cell that the cones of several groups share joins the group of the registers that drive it, where that is one
set shared {}
foreach {inst group} $cone_owner {
  if {$group eq "shared"} {
    lappend shared $inst
  } else {
    dict set members $inst $group
  }
}
# the group of the registers that drive a cell through logic, where that is one, else nothing
proc driver_group {inst members} {
  set nets [inputs $inst]
  set sources {}
  set visited {}
  while {[llength $nets] && [dict size $sources] < 2} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $members $driver]} {
        dict set sources [dict get $members $driver] 1
      } elseif {![$master isBlock] && ![$master isSequential]} {
        lappend nets {*}[inputs $driver]
      }
    }
  }
  if {[dict size $sources] == 1} {
    return [lindex [dict keys $sources] 0]
  }
  return ""
}

foreach inst $shared {
  set group [driver_group $inst $members]
  if {$group ne ""} {
    dict set members $inst $group
  }
}

# a cell whose output reaches no group (the search responses on their way to a slice's pins, through the far
# slices' repeaters) joins the group of the registers that drive it, where that is one; left free, such cells
# stood anywhere between the band and the slice (an inverter of a response to slice 0 in the channel under
# slice 1, 500 ps of wire from its register); fixed cells (those repeaters) stay out
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $members $inst] || [$master isBlock] || [$master isSequential]
      || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  lappend free $inst
}
set joined 0
foreach inst $free {
  set group [driver_group $inst $members]
  if {$group ne ""} {
    dict set members $inst $group
    incr joined
  }
}
puts "regions: [llength $free] cells outside every group's cones, $joined of them join their drivers' group"

# regions
proc make_region {name boxes} {
  global block halo
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {$x0 + $halo}] [expr {$y0 + $halo}] [expr {$x1 - $halo}] [expr {$y1 - $halo}]
  }
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

# the logic of each pair of MAC banks in the channel that their pins face
set groups {}
dict for {box names} $channels {
  if {[string match endpoint* [lindex $names 0]]} continue
  set group [make_region [join $names _] [list $box]]
  foreach name $names {
    dict set groups $name $group
  }
}

# the endpoint banks' logic, the table writer, the learn queue, the configuration unit and the aging in the middle
# column, with the configuration's reply register at its south end
dict set groups config_south [make_region config_south [list [list $middle_x0 $south_bottom $middle_x1 $south_top]]]
dict set groups middle [make_region middle [list [list $middle_x0 $south_bottom $middle_x1 $north_top]]]

# the edge registers in the channels that face the slices
set channel [expr {round($::env(BLOCK_CHANNEL) * $dbu)}]
dict set groups edge_south [make_region edge_south [list [list $band_x0 [expr {$south_bottom - $channel}] $band_x1 $south_bottom]]]
dict set groups edge_north [make_region edge_north [list [list $band_x0 $north_top $band_x1 [expr {$north_top + $channel}]]]]

# the lanes share the strip on both sides of the middle column, so that each one reaches every bank
dict set groups lanes [make_region lanes [list [list $band_x0 $south_top $middle_x0 $north_bottom] \
  [list $middle_x1 $south_top $band_x1 $north_bottom]]]

set count {}
foreach {inst group} $members {
  if {[[$inst getMaster] isBlock]} continue
  [dict get $groups $group] addInst $inst
  dict incr count $group
}
dict for {group number} $count {
  puts "region $group: $number cells"
}
