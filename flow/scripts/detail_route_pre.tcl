# Gate before detailed routing

# Routing starts only from a global route that fits and is within 5% of the period on setup.
# ROUTE_ANYWAY=1 routes regardless, to take a failing layout through sign-off.
set period [get_property [get_clocks core_clk] period]
set floor [expr {-0.05 * $period}]
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt]
regexp {worst slack max (-?[0-9.]+)} [read $report] -> slack
close $report
set problems {}
if {$slack < $floor} {
  lappend problems "setup slack $slack ps at global route, below [format %.1f $floor] ps"
}

# The router's own overflow count
if {[info exists ::env(ROUTE_OVERFLOW_TCL)]} {
  source $::env(ROUTE_OVERFLOW_TCL)
  if {$::route_overflow > 0} {
    lappend problems "$::route_overflow gcell edges short of tracks at global route"
  }
}

if {[llength $problems]} {
  if {[info exists ::env(ROUTE_ANYWAY)] && $::env(ROUTE_ANYWAY)} {
    puts "detail_route_pre: routing regardless: [join $problems {; }]"
  } else {
    error "detail_route_pre: [join $problems {; }]"
  }
}
