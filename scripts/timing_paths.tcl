# Worst path to every endpoint of a routed layout, one corner in one session
# Run with the layout tool's timer: TIMING_* variables name the inputs; writes a TSV of
# check, slack, start clock, end clock, startpoint and endpoint for every endpoint whose
# slack is below TIMING_SLACK_MAX_PS (both setup and hold), for scripts/timing_classes.py.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

foreach name {TIMING_LEFS TIMING_LIBS TIMING_DEF TIMING_SPEF TIMING_SDC TIMING_OUT} {
  if {[setting $name] eq ""} {
    puts "timing_paths: FAIL, $name is not set"
    exit 1
  }
}
set slack_max [setting TIMING_SLACK_MAX_PS 0]
set path_limit [setting TIMING_PATH_LIMIT 200000]

foreach lef [setting TIMING_LEFS] { read_lef $lef }
foreach lib [setting TIMING_LIBS] { read_liberty $lib }
read_def [setting TIMING_DEF]
read_spef [setting TIMING_SPEF]

# The constraints count port budgets from the registers' mean clock arrival after the tree.
set ::clock_tree_built 1
source [setting TIMING_SDC]
set_propagated_clock [all_clocks]

set out [open [setting TIMING_OUT] w]
puts $out "check\tslack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint"
set counts {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 \
      -slack_max $slack_max -sort_by_slack]
  set count 0
  foreach end $ends {
    set start [get_full_name [$end startpoint]]
    set endpoint [get_full_name [$end pin]]
    set start_clock [$end startpoint_clock]
    set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "-" : [get_name $start_clock]}]
    set end_clock [$end endpoint_clock]
    set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "-" : [get_name $end_clock]}]
    set slack [sta::time_sta_ui [$end slack]]
    puts $out [format "%s\t%.1f\t%s\t%s\t%s\t%s" $check $slack $start_clock $end_clock $start $endpoint]
    incr count
  }
  dict set counts $check $count
}
close $out
puts "timing_paths: [dict get $counts setup] setup and [dict get $counts hold] hold endpoints below $slack_max ps"
report_worst_slack -max
report_worst_slack -min
report_tns
