# Gcell edges short of tracks after laypnr's global route, from the last of its overflow lines: GRT-9038
# after a full route, GRT-9010 after an incremental one. Edges over the adjusted capacity that still have
# free tracks are not counted.
set ::route_overflow -1
set log [open $::env(LOG_DIR)/5_1_grt.log]
foreach line [split [read $log] \n] {
  if {[regexp {GRT-9038\] Overflow: .*, ([0-9]+) edges short of tracks} $line -> edges]} {
    set ::route_overflow $edges
  } elseif {[regexp {GRT-9010\] ([0-9]+) gcell edges} $line -> edges]} {
    set ::route_overflow [expr {[string match "*all have free tracks*" $line] ? 0 : $edges}]
  }
}
close $log
if {$::route_overflow < 0} {
  error "route_overflow: no overflow line in $::env(LOG_DIR)/5_1_grt.log"
}
