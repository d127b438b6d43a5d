# Timing summary of a flow stage

proc timing_report {path} {
  set out [open $path w]
  close $out
  foreach {corner delay check} {slow max setup fast max setup slow min hold fast min hold} {
    set out [open $path a]
    puts $out "\n$check at the $corner corner"
    close $out
    report_checks -corner $corner -path_delay $delay -format slack_only >> $path
  }
  report_worst_slack -max >> $path
  report_worst_slack -min >> $path
  report_tns >> $path
  report_tns -min >> $path
  report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $path
  report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $path
  report_checks -corner slow -path_delay max -fields {slew capacitance fanout} >> $path
  report_checks -corner fast -path_delay min -fields {slew capacitance fanout} >> $path
  report_clock_skew >> $path
  report_design_area >> $path
}
