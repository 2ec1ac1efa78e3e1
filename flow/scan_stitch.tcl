set block [ord::get_db_block]

# chains by clock, as scan port indexes
# the slice's eight chains run on clk; the top's own chains are 32 to 35, 35 on ref_clk
set chain_ports [dict get {
  lofa_slice {clk {0 1 2 3 4 5 6 7}}
  lofa_iwf {clk {32 33 34} ref_clk {35}}
} [$block getName]]

# clock source of a net, through buffers and clock gates; an inverted clock has no chain
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock, with their centres
set flops {}
set clocks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clocks $clock_net]} {
    dict set clocks $clock_net [clock_port $clock_net]
  }
  set clock [dict get $clocks $clock_net]
  if {![dict exists $chain_ports $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# a net on an iterm or bterm, made where there is none
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# logic left without a load once scan_out is taken off its tie
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# chains
# flops are ordered along vertical stripes, up one and down the next, and the order is cut into balanced
# chains, each a band of the block; a chain starts at the end nearer its scan_in pin
set report [open [file join $::env(STAGE_DIR) scan_chains.txt] w]
set dbu [$block getDbUnitsPerMicron]
dict for {clock ports} $chain_ports {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set members [dict get $flops $clock]
  set xs [lmap flop $members {lindex $flop 0}]
  set ys [lmap flop $members {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set stripe [expr {max($dbu, int(1.5 * sqrt(double($width) * $height / [llength $members])))}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set keyed [lmap flop $members {
    lassign $flop x y inst
    set column [expr {($x - $x0) / $stripe}]
    list $column [expr {$column % 2 ? -$y : $y}] [$inst getName] $inst
  }]
  set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $flop 3}]

  set count [llength $ports]
  set size [expr {[llength $order] / $count}]
  set extra [expr {[llength $order] % $count}]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$size + ($chain < $extra)}]
    set cells [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set port [lindex $ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set pins [$scan_in getBPins]
    if {[llength $pins] && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
      set pin [[lindex $pins 0] getBBox]
      set first [[lindex $cells 0] getBBox]
      set last [[lindex $cells end] getBBox]
      set to_first [expr {abs([$pin xMin] - [$first xMin]) + abs([$pin yMin] - [$first yMin])}]
      set to_last [expr {abs([$pin xMin] - [$last xMin]) + abs([$pin yMin] - [$last yMin])}]
      if {$to_last < $to_first} {
        set cells [lreverse $cells]
      }
    }

    set previous [net_of $scan_in "scan_in\[$port\]"]
    foreach inst $cells {
      set scan_pin [$inst findITerm SI]
      if {[$scan_pin getNet] ne "NULL"} {
        $scan_pin disconnect
      }
      $scan_pin connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_qn"]
    }

    set tie [$scan_out getNet]
    if {$tie ne "NULL"} {
      $scan_out disconnect
      remove_unloaded $tie
    }
    $scan_out connect $previous

    set position 0
    foreach inst $cells {
      puts $report "$port $position [string map {\\\[ \[ \\\] \]} [$inst getName]]"
      incr position
    }
    puts "scan stitch: chain $port on $clock, $length flops"
  }
}
close $report
