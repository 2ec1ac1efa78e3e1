set period [get_property [get_clocks clk] period]

# clock
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM model has a typical view only, so its arcs carry 10% either way at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
# views of the block are written with no_port_drivers set, so that their arcs do not hold the driver
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lane ports
# the top's lane ports keep 330 ps (receive) and 370 ps (transmit) outside; between them and the slice lie the
# top's port buffers and strip, and the top's longer clock tree, whose derates cost more than the slice's own
# (routed top: 25 ps into a slice and 57 ps out of one in the strip, registers on the slices' branches within
# 30 ps of the top's mean), so the slice's lane ports keep that share outside as well
set crossing_in 50
set crossing_out 80
# at the fast corner the slices' registers stand after the top's reference register (the padded spine branches
# scale less from corner to corner than the band's loaded tree), and the top's only cell on a lane input is its
# port buffer (about 18 ps); held to 0 here, the routed top read +8.6 ps of hold at a slice's lane input against
# its 10 ps repair margin and buffered 4,459 lane inputs, which put about 42 ps on the long paths behind the same
# pins at the slow corner; a lane input may come 15 ps early, so that the short paths inside take the delay
set lane_input_lead 15
set rx_inputs [get_ports {rx_valid* rx_sop* rx_eop* rx_empty* rx_data*}]
set_input_delay {*}$outside -max [expr {330 + $crossing_in}] $rx_inputs
set_input_delay {*}$outside -min [expr {-$lane_input_lead}] $rx_inputs
set_output_delay {*}$outside -max [expr {330 + $crossing_out}] [get_ports rx_ready*]
set_output_delay {*}$outside -min 0 [get_ports rx_ready*]

set tx_outputs [get_ports {tx_valid* tx_sop* tx_eop* tx_empty* tx_data*}]
set_output_delay {*}$outside -max [expr {370 + $crossing_out}] $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs
set_input_delay {*}$outside -max [expr {370 + $crossing_in}] [get_ports tx_ready*]
set_input_delay {*}$outside -min [expr {-$lane_input_lead}] [get_ports tx_ready*]

# search, configuration and map ports toward the top
# rst_n comes from a register of the top's reset tree, and the strap cfg_lane_en from a tie cell, so both
# are timed like the other top ports; a false path on the strap would leave it an unbounded asynchronous input
set band_budget [expr {0.55 * $period}]
set band_inputs [get_ports {rst_n cfg_lane_en srch_req_credit* srch_rsp_* cfg_rsp_* map_wr_*}]
set band_outputs [get_ports {srch_req_valid* srch_req_kind* srch_req_tag* srch_req_key* srch_req_flood* srch_req_src_* cfg_req_* map_rd_*}]
set_input_delay {*}$outside -max $band_budget $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max $band_budget $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# scan, 40% of the period outside in every mode
set scan_budget [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# design rules
set_max_transition 110 [current_design]
