set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
file mkdir $out

# libraries, LVT first for flops and clock buffers, SRAM models last
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib
foreach view $env(SYNTH_BOX_LIBS) {
  read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
foreach view $env(SYNTH_BOX_LEFS) {
  read_lef $view
}
flow_source $platform/setRC.tcl

# cells the flow can't take
# every flop must be a DFFHQN of the first Vt, the only flop that the scan swap replaces; the platform's own list comes on top
set_dont_use [list {*}$env(DONT_USE_CELLS) DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *DFF*_75t_R *DFF*_75t_SL]

set_thread_count $env(SYNTH_THREADS)

# design
set boxes {}
foreach box $env(SYNTH_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)

# registers keep their names and values, so that equivalence and the RTL check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synchronizer wrappers stay whole, so their flops can be listed for scan; patterns, because the slice has none
set_keep_hierarchy lofa_sync2* lofa_reset_sync*

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# port budgets count from the registers' mean clock arrival, so the tree's depth must not count against ports
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay, also where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

file delete -force $out/stages
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat $out/synth.v

# synchronizer flops, found by the wrapper modules in the kept hierarchy
proc module_instances {file} {
  set instances {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
      dict set instances $module {}
    } elseif {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
      dict lappend instances $module [list $master [string trimleft $name \\]]
    }
  }
  close $channel
  return $instances
}

proc synchronizer_flops {instances module path role} {
  set found {}
  foreach cell [dict get $instances $module] {
    lassign $cell master name
    set full [expr {$path eq "" ? $name : "$path.$name"}]
    if {$master eq "lofa_reset_sync"} {
      lappend found {*}[synchronizer_flops $instances $master $full reset]
    } elseif {$master eq "lofa_sync2" && $role ne "reset"} {
      lappend found {*}[synchronizer_flops $instances $master $full sync]
    } elseif {[dict exists $instances $master]} {
      lappend found {*}[synchronizer_flops $instances $master $full $role]
    } elseif {![string match DFF* $master]} {
      continue
    } elseif {$role eq "reset"} {
      lappend found [list reset $full]
    } elseif {$role eq "sync"} {
      lappend found [list [expr {[string match stage1* $name] ? "first" : "last"}] $full]
    }
  }
  return $found
}

write_netlist $out/synth_hier.v
set channel [open $out/synchronizers.txt w]
foreach flop [synchronizer_flops [module_instances $out/synth_hier.v] $top "" top] {
  puts $channel [join $flop " "]
}
close $channel
file delete $out/synth_hier.v

# cell count
set counts [dict create flops 0 clock_gates 0 macros 0 buffers 0 logic 0 slvt 0]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match *_75t_SL $master]} {
    dict incr counts slvt
  }
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {![string match *_ASAP7_* $master]} {
    dict incr counts macros
  } elseif {[regexp {^(BUF|INV|HB|TIE)} $master]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set channel [open $out/count.txt w]
foreach {key value} [list cells $total {*}$counts] {
  puts $channel "$key $value"
}
close $channel
puts [format "cells %d: logic %d, flops %d, clock gates %d, buffers and inverters %d, macros %d; SLVT %.1f%%" \
  $total [dict get $counts logic] [dict get $counts flops] [dict get $counts clock_gates] \
  [dict get $counts buffers] [dict get $counts macros] [expr {100.0 * [dict get $counts slvt] / max($total, 1)}]]
