# Register clock latency and skew of a clock tree at the slow corner
# openroad -exit -no_init scripts/check_clocks.tcl, with the CHECK_* variables that checks.mk sets

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set def_file [setting CHECK_DEF]
set spef_file [setting CHECK_SPEF]
set max_skew [setting MAX_SKEW_PS 30]
set max_insertion [setting MAX_INSERTION_PS 300]
set report_file [setting CHECK_REPORT clock_latency.tsv]

if {$def_file eq "" || ![file exists $def_file]} {
  puts "check_clocks: FAIL, no clock tree database '$def_file' (build the tree, or name a DEF in CLOCK_DEF)"
  exit 1
}

# Design
foreach lef [setting CHECK_LEFS] { read_lef $lef }
foreach lib [setting CHECK_LIBS] { read_liberty $lib }
read_def $def_file
read_sdc [setting CHECK_SDC]
set_propagated_clock [all_clocks]

# Latencies are taken at the slow corner without the constraints' on-chip variation derates, which are a
# timing margin and not part of the tree.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# Parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  if {[setting CHECK_RC] ne ""} { source [setting CHECK_RC] }
  if {[setting CHECK_CLOCK_LAYER] ne ""} { set_wire_rc -clock -layer [setting CHECK_CLOCK_LAYER] }
  estimate_parasitics -placement
}

# Generated clocks get their waveforms as the clocks are reported.
report_clock_properties

# Latency of every register clock pin, from the clock port
# Generated clocks come first, so that a register behind a gate counts for the gate's clock. Clock gates
# and macros are left out: gates are part of the tree, and the SRAM clocks are tapped early on purpose.
set clocks [concat [get_clocks -quiet -filter "is_generated == 1"] [get_clocks -quiet -filter "is_generated == 0"]]
set rows {}
set seen {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} continue
    dict set seen $name 1
    lappend rows [list $clock_name $name [expr {$arrival - $rise}]]
  }
}

if {![llength $rows]} {
  puts "check_clocks: FAIL, no register clock pin has a clock arrival"
  exit 1
}

set out [open $report_file w]
puts $out "clock\tpin\tlatency_ps"
foreach row [lsort -real -index 2 $rows] {
  lassign $row clock_name name latency
  puts $out "$clock_name\t$name\t[format %.2f $latency]"
}
close $out

# Skew and insertion delay by clock
set failed 0
foreach clock_name [lsort -unique [lmap row $rows { lindex $row 0 }]] {
  set members [lsort -real -index 2 [lsearch -all -inline -index 0 $rows $clock_name]]
  set latencies [lmap row $members { lindex $row 2 }]
  set earliest [lindex $members 0]
  set latest [lindex $members end]
  set skew [expr {[lindex $latest 2] - [lindex $earliest 2]}]
  set insertion [lindex $latest 2]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set verdict PASS
  if {$skew > $max_skew || $insertion > $max_insertion} {
    set verdict FAIL
    set failed 1
  }
  puts [format "check_clocks: %s %s, %d registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps (limit %g),\
    insertion %.1f ps (limit %g)" $clock_name $verdict [llength $members] [lindex $earliest 2] [lindex $latest 2] \
    $mean $skew $max_skew $insertion $max_insertion]
  puts "check_clocks:   earliest [lindex $earliest 1], latest [lindex $latest 1]"
}

# SRAM clock pins, which are tapped early on purpose, against the registers' mean arrival of core_clk
set core_rows [lsearch -all -inline -index 0 $rows core_clk]
if {[llength $core_rows]} {
  set core_mean [expr {[tcl::mathop::+ {*}[lmap row $core_rows { lindex $row 2 }]] / [llength $core_rows]}]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks core_clk] 0] waveform] 0]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {clk wclk rclk}} continue
      set name "[string map {\\ {}} [$inst getName]]/$pin_name"
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e9} {
        puts "check_clocks: FAIL, SRAM clock pin $name has no clock arrival"
        set failed 1
        continue
      }
      set latency [expr {$arrival - $rise}]
      puts [format "check_clocks: SRAM %s at %.1f ps, %.1f ps ahead of the registers' mean" $name $latency \
        [expr {$core_mean - $latency}]]
    }
  }
}

report_clock_latency -digits 1

if {$failed} {
  puts "check_clocks: FAIL, latencies of each register in $report_file"
  exit 1
}
puts "check_clocks: PASS, latencies of each register in $report_file"
exit 0
