source [file join [file dirname [info script]] flat_timing_load.tcl]

# parasitic annotation
# drivers without parasitics are unloaded outputs and ports; a parasitics file that does not fit its netlist
# leaves far more, and timing without them would be optimistic
with_output_to_variable annotation { report_parasitic_annotation }
set cells [llength [get_cells -hierarchical *]]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  result parasitics [expr {$unannotated <= 0.01 * $cells}] \
    "$unannotated drivers unannotated and $partial in part, $cells instances, $label"
} else {
  result parasitics 0 "report_parasitic_annotation gave no count, $label"
}

# whole design
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {$worst > 1e20} {
    result $check 0 "no $check path is timed, $label"
    continue
  }
  result $check [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %s" $worst $total $label]
}

# paths inside each block copy, which timing at the top sees only through the block's views
set registers [all_registers -cells]
foreach {instance spef} $::env(FLAT_BLOCKS) {
  set inside {}
  foreach register $registers {
    if {[string match $instance/* [get_full_name $register]]} {
      lappend inside $register
    }
  }
  if {![llength $inside]} {
    result setup/$instance 0 "no register inside $instance"
    continue
  }
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -from $inside -to $inside -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      result $check/$instance 0 "no $check path inside $instance, $label"
      continue
    }
    result $check/$instance [expr {$worst >= 0}] \
      [format "WNS %.1f ps between the %d registers of %s, %s" $worst [llength $inside] $instance $label]
  }
}

# worst paths
if {[info exists ::env(FLAT_PATHS)]} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLAT_PATHS)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_PATHS)
}

finish flat_timing
