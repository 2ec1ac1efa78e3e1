# clock network, walked from the clock port through buffers, inverters and clock gates
proc clock_network_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [sta::db_inst_to_sta [$iterm getInst]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_clock_gate]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[clock_network_nets [$out getNet]]
      }
    }
  }
  return $nets
}

# the register's latency at a corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set clock_nets [clock_network_nets [[$block findBTerm clk] getNet]]
set tree_pins {}
set sram_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    lappend tree_pins [sta::db_to_sta_pin $iterm]
    if {[[$iterm getInst] isBlock]} {
      lappend sram_pins $iterm
    }
  }
}

set buffers 0
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    incr buffers
  }
}
puts [format "clock network: %d nets, %d pins, %d drivers" [llength $clock_nets] [llength $tree_pins] $buffers]

# slew at every pin of the tree, worst over the corners
set worst_slew 0
set worst_pin ""
foreach pin $tree_pins {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock slew: worst %.1f ps at %s" $worst_slew $worst_pin]

# insertion and skew by corner, and the port registers against the mean
set port_registers {}
set inputs [get_ports -quiet * -filter "direction == input"]
foreach port $inputs {
  if {[get_full_name $port] in {clk scan_en test_mode} || [string match scan_* [get_full_name $port]]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
      dict set port_registers [get_full_name $cell] $cell
    }
  }
}
foreach port [get_ports -quiet * -filter "direction == output"] {
  if {[string match scan_* [get_full_name $port]]} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
      dict set port_registers [get_full_name $cell] $cell
    }
  }
}
puts "port registers: [dict size $port_registers]"

set registers [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"]
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach pin $registers {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    # a hardened partition's pin shows the arrival at its tree, not at its registers
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  puts [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner [llength $values] $first $last $mean [expr {$last - $first}]]

  set worst_offset 0
  set worst_register ""
  dict for {name cell} $port_registers {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {![dict exists $arrivals [get_full_name $pin]]} continue
      set offset [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]
      if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_register $name
      }
    }
  }
  puts [format "%s: port register farthest from the mean %+.1f ps (%s)" $corner $worst_offset $worst_register]

  foreach iterm $sram_pins {
    set pin [sta::db_to_sta_pin $iterm]
    puts [format "%s: %s %+.1f ps from the mean" $corner [get_full_name $pin] [expr {[clock_arrival $pin $corner] - $mean}]]
  }
}

# share of SLVT cells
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

set_max_transition 80 [current_design]
report_check_types -max_slew -violators > $out/slew_80ps.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
