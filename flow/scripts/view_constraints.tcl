# Constraints of one mode at one corner for the hand-off, every port delay a number against its clock

foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
if {[file extension $::env(VIEW_DB)] eq ".def"} {
  read_def $::env(VIEW_DB)
} else {
  read_db $::env(VIEW_DB)
}
if {$::env(VIEW_SPEF) ne ""} { read_spef $::env(VIEW_SPEF) }

# The mode's constraints source the sign-off's port budget procedures. They give each budget a
# reference pin at the registers' mean clock arrival once the tree is marked as built, and count it from
# the clock edge at the port otherwise. The first session reads them unmarked, the second marked, and
# the difference at each port is what the reference pin adds there.
set step $::env(VIEW_STEP)
if {$step eq "resolve"} { set ::clock_tree_built 1 }
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

# Slack of the worst path from each input and to each output, late and early. A delay that is a
# number moves that slack by exactly its own change. Arrivals alone were not enough, because on cfg_clk
# the numbered delays earn the clock reconvergence credit of the generated clock's insertion (28 ps at
# SS) and the delays with a reference pin don't.
proc port_timing {} {
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row {}
    foreach delay {max min} {
      set path [find_timing_paths $side $port -path_delay $delay]
      lappend row [expr {[llength $path] ? [get_property $path slack] : ""}]
    }
    dict set found [get_full_name $port] $row
  }
  return $found
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e30} }

set table $::env(VIEW_PORT_TIMING)
if {$step eq "plain"} {
  set out [open $table w]
  dict for {port row} [port_timing] { puts $out [join [list $port {*}$row] \t] }
  close $out
  exit
}

set plain {}
set in [open $table]
while {[gets $in line] >= 0} {
  set row [split $line \t]
  dict set plain [lindex $row 0] [lrange $row 1 end]
}
close $in
set resolved [port_timing]

# Shift of each port delay that gives its port the slack that the reference pin gave
proc shift {port delay} {
  set index [expr {$delay eq "min"}]
  set before [lindex [dict get $::plain $port] $index]
  set after [lindex [dict get $::resolved $port] $index]
  if {![finite $before] || ![finite $after]} { return "" }
  expr {$delay eq "max" ? $before - $after : $after - $before}
}

set written $::env(VIEW_MODE_OUT).written
write_sdc -digits 4 $written

# Every delay that has a reference pin gets the shift of its port. A port without a timed path
# (constant or unread) gets the shift of the other ports of its clock, direction and delay kind, so
# that it keeps its place among them.
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]*\}\] \[get_ports \{([^\}]*)\}\]$}
set lines {}
set shifts {}
set in [open $written]
while {[gets $in line] >= 0} {
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $pattern $line -> direction value clock delay port]} {
      puts stderr "view_constraints: unread delay with a reference pin: $line"
      exit 1
    }
    set amount [shift $port $delay]
    if {$amount ne ""} { dict lappend shifts [list $direction $clock $delay] $amount }
    lappend lines [list $direction $value $clock $delay $port $amount]
  } else {
    lappend lines [list text $line]
  }
}
close $in

set out [open $::env(VIEW_MODE_OUT) w]
puts $out "# [file tail $::env(VIEW_MODE_SDC)] at the $::env(VIEW_CORNER) corner, written by flow/scripts/view_constraints.tcl"
puts $out "# from the routed block, with each port budget placed at the registers' mean clock arrival"
foreach entry $lines {
  if {[lindex $entry 0] eq "text"} {
    puts $out [lindex $entry 1]
    continue
  }
  lassign $entry direction value clock delay port amount
  if {$amount eq ""} {
    set group [list $direction $clock $delay]
    if {![dict exists $shifts $group]} {
      puts stderr "view_constraints: no timed port on $clock for the $delay $direction delay of $port"
      exit 1
    }
    set amounts [lsort -real [dict get $shifts $group]]
    set amount [lindex $amounts [expr {[llength $amounts] / 2}]]
  }
  puts $out [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
    $direction [expr {$value + $amount}] $clock $delay $port]
}
close $out
file delete $written
