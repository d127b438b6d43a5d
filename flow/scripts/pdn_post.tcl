# M8 straps over the rails
# The grid builder will not put M8 over the rows, because a wide M8 strap of one net would lie over
# the other net's rails and block their stacks to M9. A strap as narrow as one rail blocks nothing, so
# we copy each rail segment to M8 at 0.144 um, which joins the M9 straps east to west. Each copy meets
# the M2 to M9 stacks of its own rail, and ends 0.3 um short of the rail to keep clear of the macro
# grids' M8 straps. A copy that crosses no M9 strap of its net would float, and is left out.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round(0.072 * $dbu)}]
set pull_back [expr {round(0.3 * $dbu)}]
set end_gap [expr {round(0.1 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }

  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach rail $rails {
    lassign $rail x_low x_high y
    set x_low [expr {$x_low + $pull_back}]
    set x_high [expr {$x_high - $pull_back}]

    # An end inside an M9 strap of the net would leave a jog of a few nm against the stack's M8 pad
    # there (M8.L.1), so such an end stops at the strap's edge.
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$x_high > $strap_low && $x_high < $strap_high} { set x_high [expr {$strap_low - $end_gap}] }
      if {$x_low > $strap_low && $x_low < $strap_high} { set x_low [expr {$strap_high + $end_gap}] }
    }
    set crosses 0
    foreach strap $straps {
      if {[lindex $strap 0] >= $x_low && [lindex $strap 1] <= $x_high} { set crosses 1; break }
    }
    if {!$crosses} continue
    odb::dbSBox_create $wire $m8 $x_low [expr {$y - $half_width}] $x_high [expr {$y + $half_width}] STRIPE
    incr count
  }
  puts "pdn_post: $count M8 straps over the $net_name rails"
}

# Every rail and strap must reach the supply pins
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_floorplan.def
