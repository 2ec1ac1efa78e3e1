set ::failed 0

proc result {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    set ::failed 1
  }
}

proc finish {script} {
  puts "$script: [expr {$::failed ? "FAIL" : "PASS"}] $::env(FLAT_TOP) $::env(FLAT_CORNER) $::env(FLAT_MODE)"
  exit $::failed
}

# inputs
foreach name {FLAT_TOP FLAT_CORNER FLAT_MODE FLAT_NETLISTS FLAT_SPEF FLAT_LEFS FLAT_LIBS FLAT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
if {![info exists ::env(FLAT_BLOCKS)]} {
  set ::env(FLAT_BLOCKS) ""
}
if {[llength $::env(FLAT_BLOCKS)] % 2} {
  puts "FAIL inputs: FLAT_BLOCKS must pair each instance with its parasitics"
  exit 1
}
set missing {}
foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
foreach {instance spef} $::env(FLAT_BLOCKS) {
  if {![file readable $spef]} {
    lappend missing $spef
  }
}
if {[llength $missing]} {
  puts "FAIL inputs: missing [join $missing {, }]"
  exit 1
}

if {[info exists ::env(FLAT_THREADS)]} {
  set_thread_count $::env(FLAT_THREADS)
}

# cells and netlists
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics, each block copy under its instance
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCKS) {
  if {[llength [get_cells -quiet $instance]] != 1} {
    puts "FAIL inputs: $::env(FLAT_TOP) has no instance $instance"
    exit 1
  }
  read_spef -path $instance $spef
}

# constraints of the top, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the top's constraints name only its own SRAMs, so every SRAM with a typical view alone gets the 10% derate
# here, as in the constraints of the level that holds it
if {[info exists ::env(FLAT_TYPICAL_ONLY)]} {
  foreach cell $::env(FLAT_TYPICAL_ONLY) {
    set lib_cells [get_lib_cells -quiet */$cell]
    if {[llength $lib_cells]} {
      set_timing_derate -early -cell_delay 0.90 $lib_cells
      set_timing_derate -late -cell_delay 1.10 $lib_cells
    }
  }
}

set label "$::env(FLAT_CORNER) $::env(FLAT_MODE)"
