set block [ord::get_db_block]
set db [ord::get_db]

# flops that stay out of the chains: the reset synchronizers whole, and the first stage of every other synchronizer
set synchronizer_file [file join [file dirname $::env(SYNTH_NETLIST)] synchronizers.txt]
set keep {}
set channel [open $synchronizer_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2} continue
  lassign $line role name
  if {$role in {reset first}} {
    # the database escapes the brackets of generate and array names
    set name [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $name] eq "NULL"} {
      error "scan swap: synchronizer flop $name is not in the design"
    }
    dict set keep $name $role
  }
}
close $channel

# scan enable
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# swap
# SDFH has QN alone, like DFFHQN, so D, CLK and QN keep their nets and the stored value keeps its sense
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} continue
  set name [$inst getName]
  if {[dict exists $keep $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFH$drive$suffix for $name"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left != $kept} {
  error "scan swap: $left plain flops remain, $kept expected"
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
