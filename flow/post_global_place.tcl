source flow/scan_stitch.tcl
source flow/supply.tcl
