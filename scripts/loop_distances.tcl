# Worst setup paths of a placed layout, with the placed distance from each start to its end

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

foreach name {DISTANCE_LEFS DISTANCE_LIBS DISTANCE_DEF DISTANCE_SDC DISTANCE_OUT PLATFORM_DIR} {
  if {[setting $name] eq ""} {
    puts "loop_distances: FAIL, $name is not set"
    exit 1
  }
}
set_thread_count [setting DISTANCE_THREADS 4]
set path_limit [setting DISTANCE_PATH_LIMIT 1000000]

foreach lef [setting DISTANCE_LEFS] { read_lef $lef }
foreach lib [setting DISTANCE_LIBS] { read_liberty $lib }
read_def [setting DISTANCE_DEF]

# Placement wires, as the flow estimates them
source $::env(PLATFORM_DIR)/setRC.tcl
source [setting DISTANCE_SDC]
estimate_parasitics -placement

# Pin location in microns
# A port takes its first pin shape and a cell pin the middle of its shapes, which for a macro is the
# pin on the macro's edge, not the macro's origin.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc location {pin} {
  if {[$pin is_top_level_port]} {
    set found [[sta::sta_to_db_port [$pin port]] getFirstPinLocation]
  } else {
    set found [[sta::sta_to_db_pin $pin] getAvgXY]
  }
  lassign $found placed x y
  if {!$placed} {
    puts "loop_distances: FAIL, [get_full_name $pin] has no placed shape"
    exit 1
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

proc write_paths {out ends search} {
  foreach end $ends {
    set start [$end startpoint]
    set endpoint [$end pin]
    lassign [location $start] start_x start_y
    lassign [location $endpoint] end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    puts $out [format "%s\t%s\t%.1f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s" [get_full_name $start] \
        [get_full_name $endpoint] [sta::time_sta_ui [$end slack]] $start_x $start_y $end_x $end_y $distance \
        [clock_name [$end startpoint_clock]] [clock_name [$end endpoint_clock]] $search]
  }
  llength $ends
}

# The table is written under another name and renamed once complete, so a run that stops halfway
# leaves no table behind.
set out [open [setting DISTANCE_OUT].part w]
puts $out [join {startpoint endpoint slack_ps start_x start_y end_x end_y distance_um start_clock end_clock search} \
    "\t"]

# Worst path to each endpoint
set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
set endpoint_count [write_paths $out $ends endpoint]

# Worst path from each macro to each endpoint that it reaches
# The worst path to a read register often starts at the bank mux select or at another source, so the
# macros' own output wires would be missing from the endpoints' worst paths.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set ends [find_timing_paths -from [sta::db_inst_to_sta $inst] -path_delay max -group_path_count $path_limit \
      -endpoint_path_count 1 -sort_by_slack]
  incr macro_count [write_paths $out $ends macro]
}
close $out
file rename -force [setting DISTANCE_OUT].part [setting DISTANCE_OUT]

puts "loop_distances: $endpoint_count endpoints and $macro_count paths from macros written to [setting DISTANCE_OUT]"
report_worst_slack -max
