# the slice's B0 repair, with the same options
source [file join [file dirname [info script]] .. lofa_slice eco.tcl]

# B0 on the routed top: laypnr's own rounds of repair on extracted wires, each followed by routing of the changed
# nets and extraction, and undone if it loses. The clock network, the SRAMs and the slices stay as they are: their
# nets and cells are dont_touch, no cell moves along a path, and setup repair removes, clones and rebuilds nothing
proc eco_routed {} {
  set block [ord::get_db_block]
  set clock_nets 0
  set clock_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
        dict set clock_cells [$inst getName] 1
      }
    }
  }
  foreach name [dict keys $clock_cells] {
    set_dont_touch [get_cells $name]
  }
  puts "eco: $clock_nets clock nets and [dict size $clock_cells] of their drivers kept as they are"
  set fixed_moves "-skip_last_gasp -skip_cell_moves -skip_placing_again -skip_gate_cloning -skip_remap -skip_buffer_removal"
  repair_routed_timing -rounds $::env(ECO_ROUNDS) -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -design_args "-slew_margin $::env(ECO_SLEW_MARGIN)" -repair_args $fixed_moves \
    -hold_args "-max_buffer_percent $::env(ECO_BUFFER_PERCENT) -hold_missed_only -skip_cell_moves -skip_placing_again"
}
