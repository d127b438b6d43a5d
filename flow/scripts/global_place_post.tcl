# Scan chains are stitched by placement here, from the script that SCAN_STITCH_TCL names.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
