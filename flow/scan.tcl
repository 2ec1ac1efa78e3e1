source $::env(FLOW_DIR)/load.tcl

source $::env(SCAN_SWAP_TCL)
report_design_area

write_db $out/scan.odb
write_def $out/scan.def
