# Extracted timing at each corner, under the constraints as sign-off reads them

read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(DPT_FUNC_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] timing_report.tcl]
timing_report $::env(REPORTS_DIR)/6_final_timing.rpt
