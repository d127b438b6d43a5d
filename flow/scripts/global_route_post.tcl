# Timing at global route, and the routed DEF
source [file join [file dirname [info script]] timing_report.tcl]
timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt

write_def $::env(RESULTS_DIR)/5_1_grt.def
