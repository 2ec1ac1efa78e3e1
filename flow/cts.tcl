source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

# clock wires are priced on the layer they are meant for, not at the platform's mean
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# port buffers
# placement leaves a few ports wired straight to logic, so every port gets a buffer of its own
buffer_ports -inputs -outputs
# later repair must not split a port's net, which would put logic straight on the port again
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk ref_clk}} {
    $net setDoNotTouch 1
  }
}

# SRAM clock pins
# the tree builder would put the SRAMs on a tree of their own, clocked apart from the registers that
# they talk to, so their pins leave the clock net now and join the register tree once it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_MASTER) [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $::env(SRAM_CLOCK_PIN)} continue
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# the tree aims under the clock slew limit, to leave room for routed wires
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
if {[info exists ::env(CTS_SPINE_TCL)]} {
  source $::env(FLOW_DIR)/$::env(CTS_SPINE_TCL)
} else {
  clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr $::env(CTS_NDR)
}

# leaf nets of the ungated tree, found by walking buffers from the clock port
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [sta::db_inst_to_sta $inst]
    if {[get_property $cell is_buffer]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
        }
      }
    } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

set leaves [leaf_nets [[$block findBTerm clk] getNet]]
puts "ungated leaf nets: [llength $leaves]"

# each SRAM gets a buffer of its own on the parent net of the leaf buffer nearest its clock pin, so that
# it is clocked with the registers of that leaf without loading them
set sram_index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent ""
  foreach input [$leaf_driver getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  $iterm connect $parent
  set micron [$block getDbUnitsPerMicron]
  set pin [sta::db_to_sta_pin $iterm]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [list $pin] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name sram_clkbuf_$sram_index -net_name sram_clknet_$sram_index
  puts [format "%s beside %s, on %s" [get_full_name $pin] [$leaf_driver getName] [$parent getName]]
  incr sram_index
}

detailed_placement
check_placement

# constraints once the tree stands
estimate_parasitics -placement
source $::env(FLOW_DIR)/cts_constraints.tcl

write_db $out/cts.odb
write_def $out/cts.def

source $::env(FLOW_DIR)/cts_report.tcl
