source $::env(FLOW_DIR)/load.tcl

source $::env(SCAN_STITCH_TCL)

write_db $out/stitch.odb
write_def $out/stitch.def
