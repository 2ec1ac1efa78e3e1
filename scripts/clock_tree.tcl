source [file join [file dirname [info script]] flat_timing_load.tcl]

foreach name {CLOCK_INSERTION_MAX CLOCK_SKEW_MAX CLOCK_SLICE_SKEW_MAX CLOCK_SLEW_MAX} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}

# midway between the early and late arrival of the clock's rising edge, as sign-off takes a register's latency
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {name limit sinks label} {
  set first ""
  set last ""
  foreach pin $sinks {
    set time [latency $pin]
    if {$time eq ""} {
      result $name 0 "[get_full_name $pin] has no clock arrival, $label"
      return
    }
    if {$first eq "" || $time < [lindex $first 0]} {
      set first [list $time [get_full_name $pin]]
    }
    if {$last eq "" || $time > [lindex $last 0]} {
      set last [list $time [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  result $name [expr {$skew <= $limit}] [format "%.1f ps (at most %g) over %d sinks, %.1f at %s to %.1f at %s, %s" \
    $skew $limit [llength $sinks] {*}$first {*}$last $label]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    continue
  }

  # every pin that the clock reaches through buffers, inverters, gates and muxes, down to the sinks' clock pins
  set tree {}
  foreach pin [get_fanout -from $sources -flat] {
    if {[sta::is_clock $pin]} {
      lappend tree $pin
    }
  }
  if {![llength $tree]} {
    result slew/$clock_name 0 "the clock reaches no pin, $label"
    continue
  }

  # slew
  set worst 0
  set worst_pin ""
  set over 0
  set unknown 0
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      incr unknown
      continue
    }
    if {$slew > $::env(CLOCK_SLEW_MAX)} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result slew/$clock_name [expr {$over == 0}] [format "worst %.1f ps (at most %g) at %s, %d of %d pins over, %s" \
    $worst $::env(CLOCK_SLEW_MAX) $worst_pin $over [llength $tree] $label]
  if {$unknown} {
    result slew/$clock_name 0 "$unknown pins of the tree have no slew, $label"
  }

  # sinks, on the rising edge only, since a register on the falling edge would need the other arrival
  set falling [all_registers -fall_clock $clock_name -edge_triggered -clock_pins]
  if {[llength $falling]} {
    result insertion/$clock_name 0 "[llength $falling] registers take the falling edge, which is not measured, $label"
  }
  set sinks [all_registers -rise_clock $clock_name -edge_triggered -clock_pins]
  if {![llength $sinks]} {
    result insertion/$clock_name 0 "the clock reaches no register, $label"
    continue
  }

  # insertion from the clock pin, late arrival; the port's own arrival is its driving cell in the constraints
  set source [lindex $sources 0]
  set start [get_property $source arrival_max_rise]
  if {[llength $sources] != 1 || $start eq ""} {
    result insertion/$clock_name 0 "the clock has no single source pin with an arrival, $label"
    continue
  }
  set worst 0
  set worst_pin ""
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late - $start > $worst} {
      set worst [expr {$late - $start}]
      set worst_pin [get_full_name $pin]
    }
  }
  result insertion/$clock_name [expr {$worst <= $::env(CLOCK_INSERTION_MAX)}] \
    [format "%.1f ps from %s (at most %g) at %s, %s" $worst [get_full_name $source] $::env(CLOCK_INSERTION_MAX) \
    $worst_pin $label]

  # skew over the whole level, and within each block copy
  spread skew/$clock_name $::env(CLOCK_SKEW_MAX) $sinks $label
  foreach {instance spef} $::env(FLAT_BLOCKS) {
    set inside {}
    foreach pin $sinks {
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend inside $pin
      }
    }
    if {[llength $inside]} {
      spread skew/$clock_name/$instance $::env(CLOCK_SLICE_SKEW_MAX) $inside $label
    }
  }
}

finish clock_tree
