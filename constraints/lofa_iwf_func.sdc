create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name ref_clk -period 6400 [get_ports ref_clk]

# operation
# scan and test inputs are held low in operation, so the scan muxes and clock gate test enables stay out of the timing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# outside share of the period on scan ports
set scan_share 0.05

source [file join [file dirname [info script]] lofa_iwf_ports.sdc]
