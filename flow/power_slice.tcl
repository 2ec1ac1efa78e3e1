source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the pins that the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at half the M6 pitch, since the stacked vias from the rails up to M5 carry most of the drop; the first
# stands clear of the west pins' inner ends (0.4 um), whose M4 met its vias' M4 pads at an offset of 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs have their supply rails on M4, under the M5 straps
set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] -halo 2
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# rail ends
# a row piece beside an SRAM's halo is fed only where the M5 straps' via stacks land on its M1 and M2 rails, and the
# grid keeps straps out of the halo and drops the stacks that would crowd its edge, so a row can run up to a strap
# pitch past its last feed on the 18 nm rails alone; a cell there draws its current over that length (clock leaves
# beside the east SRAM pair dropped 0.57% on VSS, where a row fed from both sides drops under 0.35%), so cells keep
# within RAIL_END_REACH of the outermost stacks on both rails of their row
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(RAIL_END_REACH) * $dbu)}]
set feeds {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
      if {[$bottom getName] eq "M2"} {
        dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set kept 0
set kept_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set first $x0
  set last $x1
  foreach y [list [$box yMin] [$box yMax]] {
    set xs {}
    if {[dict exists $feeds $y]} {
      foreach x [dict get $feeds $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    if {$xs eq ""} {
      error "rail ends: the rail at y [expr {double($y) / $dbu}] um of row [$row getName] has no stack"
    }
    set first [expr {max($first, [tcl::mathfunc::min {*}$xs])}]
    set last [expr {min($last, [tcl::mathfunc::max {*}$xs])}]
  }
  foreach {from to} [list [expr {$x0 + $endcap}] [expr {$first - $reach}] [expr {$last + $reach}] [expr {$x1 - $endcap}]] {
    if {$to > $from} {
      odb::dbBlockage_create $block $from [$box yMin] $to [$box yMax]
      incr kept
      set kept_area [expr {$kept_area + double($to - $from) * [$box getDY] / $dbu / $dbu}]
    }
  }
}
puts [format "rail ends: %d keep-outs, %.1f um2, cells within %.2f um of the outermost stacks on their row's rails" \
  $kept $kept_area $::env(RAIL_END_REACH)]

write_db $out/power.odb
write_def $out/power.def
