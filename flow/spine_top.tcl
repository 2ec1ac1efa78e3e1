set micron [expr {double([$block getDbUnitsPerMicron])}]
set clock_port [$block findBTerm clk]

# slice clock pins
# every slice carries its own tree, so its pin leaves the clock net and is fed from a tap on the spine
set slice_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && ![string match $::env(SRAM_MASTER) [$master getName]]} {
    lappend slice_pins $iterm
    $iterm disconnect
  }
}
puts "slice clock pins taken off the tree: [llength $slice_pins]"

# band tree
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr $::env(CTS_NDR)

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# repeaters from the port
# the builder drives the band from the port through a string of repeaters; they are taken out, and the first
# buffer that branches becomes the root of the band tree, fed from its own tap
set net [$clock_port getNet]
set repeaters {}
while 1 {
  set loads [loads_of $net]
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![get_property [sta::db_inst_to_sta $inst] is_buffer]} {
    error "spine: the clock port drives [llength $loads] pins ahead of the band tree"
  }
  set next [output_net $inst]
  if {[llength [loads_of $next]] > 1} {
    set band_root [lindex $loads 0]
    break
  }
  lappend repeaters $inst
  set net $next
}
$band_root disconnect
set repeater_nets [lmap inst $repeaters {output_net $inst}]
foreach inst $repeaters {
  odb::dbInst_destroy $inst
}
foreach net $repeater_nets {
  odb::dbNet_destroy $net
}
lassign [$band_root getAvgXY] found band_x band_y
puts [format "band tree root %s at %.1f %.1f um, %d repeaters taken out" [[$band_root getInst] getName] \
  [expr {$band_x / $micron}] [expr {$band_y / $micron}] [llength $repeaters]]

# spine cells
proc add_buffer {name cell x y input_net} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::spine_cells $inst
  return $output
}

# the spine runs up the middle of the west strip in even steps, from the root by the port to the farthest tap;
# each tap hangs on the step that passes its height, and its buffer sits beside the pin that it drives
set strip $::env(BLOCK_STRIP)
set spine_x [expr {$strip / 2}]
set tap_x [expr {$strip - 2.0}]
set distance $::env(SPINE_BUF_DISTANCE)
set spine_cells {}

set taps {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  lappend taps [list [expr {$y / $micron}] [[$iterm getInst] getName] $iterm]
}
lappend taps [list [expr {$band_y / $micron}] band $band_root]
set taps [lsort -real -index 0 $taps]

set port_box [$clock_port getBBox]
set root_y 1.0
set net [add_buffer spine_root $::env(SPINE_ROOT_BUF) [expr {[$port_box xMin] / $micron + 1.0}] $root_y \
  [$clock_port getNet]]
set trunk_nets [list [$clock_port getNet] $net]
set step_nets [list $net]

set top_y [lindex $taps end 0]
set steps [expr {int(ceil(($top_y - $root_y) / $distance))}]
set step_length [expr {($top_y - $root_y) / $steps}]
for {set step 1} {$step < $steps} {incr step} {
  set net [add_buffer spine_step$step $::env(SPINE_BUF) $spine_x [expr {$root_y + $step * $step_length}] $net]
  lappend trunk_nets $net
  lappend step_nets $net
}

set branch_nets {}
foreach tap $taps {
  lassign $tap y name iterm
  set step [expr {min(int(($y - $root_y) / $step_length), $steps - 1)}]
  dict set branch_nets $name [add_buffer spine_${name}_tap $::env(SPINE_TAP_BUF) $tap_x $y [lindex $step_nets $step]]
}

# band branch
# the band tap drives east along the band root's row, with repeaters if the root stands far into the band
set net [dict get $branch_nets band]
lappend trunk_nets $net
set band_left [expr {$band_x / $micron - $tap_x}]
set steps [expr {int(ceil($band_left / $distance))}]
for {set step 1} {$step < $steps} {incr step} {
  set net [add_buffer spine_band_east$step $::env(SPINE_BUF) [expr {$tap_x + $step * $band_left / $steps}] \
    [expr {$band_y / $micron}] $net]
  lappend trunk_nets $net
}
$band_root connect $net
foreach tap $taps {
  lassign $tap y name iterm
  if {$name ne "band"} {
    $iterm connect [dict get $branch_nets $name]
  }
}
set spine_nets [lsort -unique [concat $trunk_nets [dict values $branch_nets]]]

# trunk wires
# the trunk keeps to the upper layers, and is priced so from here on; the short nets into the slices' pins
# on M4 keep the clock layers
set_net_routing -layers $::env(SPINE_LAYERS) [get_nets [lmap net $trunk_nets {$net getName}]]

detailed_placement
estimate_parasitics -placement

# branch arrivals
# a slice's registers are clocked at its pin's arrival plus the clock tree path of its timing view, and the band's
# at the band root's arrival plus the band tree's own mean latency
proc mid_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc rise_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  regexp {\^ (\S+):(\S+)} $text -> early late
  return $late
}

# the view's rising clock tree paths, early and late, as tables against the slew at the pin
proc read_tree_paths {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set tables {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "spine: $lib has no ${kind}_clock_tree_path"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    regexp $pattern $text -> index
    lappend tables [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc tree_path {tables slew} {
  set path {}
  foreach table $tables {
    lassign $table index values
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set y0 [lindex $values [expr {$i - 1}]]
    set slope [expr {([lindex $values $i] - $y0) / ([lindex $index $i] - $x0)}]
    lappend path [expr {$y0 + $slope * ($slew - $x0)}]
  }
  return $path
}

set tree_paths {}
set slice_master [[[lindex $slice_pins 0] getInst] getMaster]
foreach corner $::env(CORNERS) {
  set lib [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) "*/[$slice_master getName]_$corner.lib"]
  if {$lib eq ""} {
    error "spine: no $corner view of [$slice_master getName]"
  }
  dict set tree_paths $corner [read_tree_paths $lib]
}

set band_pin [sta::db_to_sta_pin $band_root]
set band_latency {}
set band_registers [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "is_register_clock"]
foreach corner $::env(CORNERS) {
  set total 0.0
  set count 0
  foreach pin $band_registers {
    set arrival [mid_arrival $pin $corner]
    if {$arrival eq "" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  dict set band_latency $corner [expr {$total / $count - [mid_arrival $band_pin $corner]}]
  puts [format "%s: band tree %.1f ps from its root to the mean of %d registers" $corner \
    [dict get $band_latency $corner] $count]
}

set tap_pins {}
foreach tap $taps {
  lassign $tap y name iterm
  dict set tap_pins $name [sta::db_to_sta_pin $iterm]
}

proc branch_time {name corner} {
  set pin [dict get $::tap_pins $name]
  if {$name eq "band"} {
    return [expr {[mid_arrival $pin $corner] + [dict get $::band_latency $corner]}]
  }
  set path [tree_path [dict get $::tree_paths $corner] [rise_slew $pin $corner]]
  return [expr {[mid_arrival $pin $corner] + ([lindex $path 0] + [lindex $path 1]) / 2.0}]
}

proc branch_times {} {
  set times {}
  foreach corner $::env(CORNERS) {
    foreach name [dict keys $::branch_nets] {
      dict set times $corner $name [branch_time $name $corner]
    }
  }
  return $times
}

# largest miss of one branch against the latest branch before padding, over the corners
proc branch_error {name} {
  set error 0.0
  foreach corner $::env(CORNERS) {
    set miss [expr {[dict get $::targets $corner] - [branch_time $name $corner]}]
    set error [expr {max($error, abs($miss))}]
  }
  return $error
}

set times [branch_times]
set targets {}
foreach corner $::env(CORNERS) {
  foreach name [dict keys $branch_nets] {
    puts [format "%s: %s registers at %.1f ps before padding" $corner $name [dict get $times $corner $name]]
  }
  dict set targets $corner [tcl::mathfunc::max {*}[dict values [dict get $times $corner]]]
}

# padding
# each early branch gets buffers ahead of its tap, one at a time, for as long as its worst miss over the
# corners shrinks
set pads {}
foreach name [dict keys $branch_nets] {
  set tap [$block findInst spine_${name}_tap]
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      set tap_input $iterm
    }
  }
  set y [lindex [$tap_input getAvgXY] 2]
  set error [branch_error $name]
  set count 0
  while 1 {
    set feed [$tap_input getNet]
    $tap_input disconnect
    set pad_net [add_buffer spine_${name}_pad$count $::env(SPINE_PAD_BUF) \
      [expr {$spine_x + 1.0 + ($count % 4) * 1.2}] [expr {$y / $micron + 0.27 * (1 + $count / 4)}] $feed]
    $tap_input connect $pad_net
    estimate_parasitics -placement
    set new_error [branch_error $name]
    if {$new_error < $error} {
      set error $new_error
      lappend spine_nets $pad_net
      incr count
      continue
    }
    set pad [lindex $spine_cells end]
    $tap_input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $tap_input connect $feed
    set spine_cells [lrange $spine_cells 0 end-1]
    estimate_parasitics -placement
    break
  }
  dict set pads $name $count
}

detailed_placement
estimate_parasitics -placement

# the spine stays as built: repair neither sizes nor moves its cells nor buffers its nets
foreach inst $spine_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $spine_nets {
  set_dont_touch [get_nets [$net getName]]
}

# spine report
puts "spine: [llength $spine_cells] cells, pads [join [lmap {name count} $pads {format "%s %d" $name $count}] {, }]"
set times [branch_times]
foreach corner $::env(CORNERS) {
  foreach name [dict keys $branch_nets] {
    set pin [dict get $tap_pins $name]
    puts [format "%s: %s tap %.1f ps, slew %.1f ps, registers at %.1f ps" $corner $name [mid_arrival $pin $corner] \
      [rise_slew $pin $corner] [dict get $times $corner $name]]
  }
  set values [dict values [dict get $times $corner]]
  puts [format "%s: branches %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
