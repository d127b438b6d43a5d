# Worst setup and hold path through each net of an ECO, at one corner of a routed layout
# Run with the layout tool's timer; TIMING_* variables name the inputs and TIMING_NETS the nets.

foreach name {TIMING_LEFS TIMING_LIBS TIMING_DEF TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_paths: FAIL, $name is not set"
    exit 1
  }
}

foreach lef $::env(TIMING_LEFS) { read_lef $lef }
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set failures 0
foreach name $::env(TIMING_NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts "eco_paths: FAIL, no net $name"
    incr failures
    continue
  }
  foreach check {max min} {
    set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "eco_paths: $::env(TIMING_CORNER) [expr {$check eq "max" ? "setup" : "hold"}] $name no constrained path"
      continue
    }
    set path [lindex $paths 0]
    # times are in the libraries' unit, ps
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "eco_paths: %s %s %s %.1f ps from %s to %s" $::env(TIMING_CORNER) \
      [expr {$check eq "max" ? "setup" : "hold"}] $name $slack $start $end]
    if {$slack < 0} {
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "eco_paths: FAIL, $failures nets with a negative slack or missing"
  exit 1
}
puts "eco_paths: PASS"
