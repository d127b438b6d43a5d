# Setup repair at placement, so that placed timing is judged after the long nets of the spread
# clip array are buffered; the flow itself repairs timing only once the tree stands.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap

# Port buffers
# The placer's rebuffering can replace a port's buffer, and the repair above may then take the new one
# out, which leaves the port on logic.
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose

# Placed timing at the slow corner, and the placed DEF
write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $report
report_worst_slack -max >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
