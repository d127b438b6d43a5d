# M8 around the grid builder's straps: macro straps run on over the rows and across touching halos,
# and M8 copies of the rails join the M9 straps east to west.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round(0.072 * $dbu)}]
set pull_back [expr {round(0.3 * $dbu)}]
set end_gap [expr {round(0.1 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set slack [expr {round(0.1 * $dbu)}]
set strap_height [expr {round(1.6 * $dbu)}]
set core [$block getCoreArea]

# Rails, M9 straps and macro M8 straps of each net
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set rails $net_name {}
  dict set straps $net_name {}
  dict set macro_straps $net_name {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails $net_name [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq $m9} {
        dict lappend straps $net_name [list [$box xMin] [$box xMax]]
      } elseif {$layer eq $m8 && [$box yMax] - [$box yMin] == $strap_height} {
        dict lappend macro_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Macro straps over the rows
# Every macro's current leaves through the M9 straps that cross its own M8 straps. Where a wide stretch of
# rows lies beside a macro, each M8 strap runs on over the rows to the next M9 strap of its net, so that
# the macro reaches one more strap on that side. The other net's stacks under the extension lose their
# top two cuts there, and their rails keep the stacks further along the row. A channel between macros is
# too short for that, since its rails have no other stacks, and is left alone.
set open_rows [expr {round(12.0 * $dbu)}]
set reach [expr {round(6.0 * $dbu)}]
set stack_via ""
foreach via [$block getVias] {
  if {[string match "via8_9_1600_1600_*" [$via getName]]} { set stack_via $via; break }
}
set extensions {}
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap [dict get $macro_straps $net_name] {
    lassign $strap x_low y_low x_high y_high
    foreach side {west east} {
      # rows beside the strap's end, up to the next macro halo or the core edge
      set end [expr {$side eq "east" ? $x_high : $x_low}]
      set limit [expr {$side eq "east" ? [$core xMax] : [$core xMin]}]
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMax] + $halo <= $y_low || [$box yMin] - $halo >= $y_high} continue
        if {$side eq "east" && [$box xMin] - $halo >= $end} {
          set limit [expr {min($limit, [$box xMin] - $halo)}]
        } elseif {$side eq "west" && [$box xMax] + $halo <= $end} {
          set limit [expr {max($limit, [$box xMax] + $halo)}]
        }
      }
      set rows [expr {abs($limit - $end) - $halo}]
      if {$rows < $open_rows} continue

      # nearest M9 strap of the net beyond the end
      set target ""
      foreach m9_strap [dict get $straps $net_name] {
        lassign $m9_strap low high
        if {$side eq "east" && $low > $end && $high - $end <= $reach} { set target $m9_strap; break }
        if {$side eq "west" && $high < $end && $end - $low <= $reach} { set target $m9_strap }
      }
      if {$target eq ""} continue
      lassign $target low high
      set box_low [expr {$side eq "east" ? $end : $low}]
      set box_high [expr {$side eq "east" ? $high : $end}]
      odb::dbSBox_create $wire $m8 $box_low $y_low $box_high $y_high STRIPE
      # One full via array at the target strap takes the place of the rail stacks' top cuts there. The
      # stacks of the rails just beside the extension would leave M8 pads a few nm from it, so they lose
      # their top cuts too.
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] < $box_low - $end_gap || [$box xMin] > $box_high + $end_gap} continue
          if {[$box yMax] < $y_low - $end_gap || [$box yMin] > $y_high + $end_gap} continue
          set beside [expr {[$box yMin] > $y_high || [$box yMax] < $y_low}]
          if {![$box isVia]} {
            if {$beside && [$box getTechLayer] eq $m8} { odb::dbSBox_destroy $box }
            continue
          }
          if {[$box getBlockVia] eq "NULL"} continue
          set top [[[$box getBlockVia] getTopLayer] getName]
          set at_target [expr {[$box xMax] >= $low && [$box xMin] <= $high}]
          if {($top eq "M9" && ($at_target || $beside)) || ($top eq "M8" && $beside)} { odb::dbSBox_destroy $box }
        }
      }
      odb::dbSBox_create $wire $stack_via [expr {($low + $high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
      lappend extensions [list $box_low $y_low $box_high $y_high]

      # the other net's M8 pads and its cuts from M7 up under the extension
      foreach swire [[$block findNet $other] getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] < $box_low - $end_gap || [$box xMin] > $box_high + $end_gap} continue
          if {[$box yMax] < $y_low - $end_gap || [$box yMin] > $y_high + $end_gap} continue
          if {![$box isVia]} {
            if {[$box getTechLayer] eq $m8} { odb::dbSBox_destroy $box }
            continue
          }
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {[[$via getTopLayer] getName] in {M8 M9}} { odb::dbSBox_destroy $box }
        }
      }
    }
  }
}
puts "pdn_post: [llength $extensions] macro M8 straps extended over the rows"

# M8 copies of the rails
# A wide M8 strap of one net would lie over the other net's rails and block their stacks to M9. A copy as
# narrow as one rail blocks nothing, so each rail segment is copied to M8 at 0.144 um. Each copy meets the
# M2 to M9 stacks of its own rail, ends 0.3 um short of the rail to keep clear of the macro grids' M8
# straps, and stops short of any macro strap that runs over its row or beside it. A copy that crosses no M9 strap of its
# net would float, and is left out.
# A copy that runs beside a 1.6 um strap needs 1 um from it.
set wide_gap [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set net_straps [dict get $straps $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach rail [dict get $rails $net_name] {
    lassign $rail rail_low rail_high y
    set pieces [list [list [expr {$rail_low + $pull_back}] [expr {$rail_high - $pull_back}]]]
    foreach extension $extensions {
      lassign $extension e_low e_y_low e_high e_y_high
      if {$y + $half_width + $wide_gap <= $e_y_low || $y - $half_width - $wide_gap >= $e_y_high} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece low high
        if {$high < $e_low - $end_gap || $low > $e_high + $end_gap} { lappend cut $piece; continue }
        if {$low < $e_low - $end_gap} { lappend cut [list $low [expr {$e_low - $end_gap}]] }
        if {$high > $e_high + $end_gap} { lappend cut [list [expr {$e_high + $end_gap}] $high] }
      }
      set pieces $cut
    }

    foreach piece $pieces {
      lassign $piece x_low x_high
      # An end inside an M9 strap of the net would leave a jog of a few nm against the stack's M8 pad
      # there (M8.L.1), so such an end stops at the strap's edge.
      foreach strap $net_straps {
        lassign $strap strap_low strap_high
        if {$x_high > $strap_low && $x_high < $strap_high} { set x_high [expr {$strap_low - $end_gap}] }
        if {$x_low > $strap_low && $x_low < $strap_high} { set x_low [expr {$strap_high + $end_gap}] }
      }
      set crosses 0
      foreach strap $net_straps {
        if {[lindex $strap 0] >= $x_low && [lindex $strap 1] <= $x_high} { set crosses 1; break }
      }
      if {!$crosses} continue
      odb::dbSBox_create $wire $m8 $x_low [expr {$y - $half_width}] $x_high [expr {$y + $half_width}] STRIPE
      incr count
    }
  }
  puts "pdn_post: $count M8 straps over the $net_name rails"
}

# Macro grids joined across touching halos
# Where two macros of one row stand with their halos touching, there are no rows between them, so their
# M8 straps can run on across the gap. Each macro then reaches the bump straps that cross the other.
set bridges 0
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {abs($gap - 2 * $halo) > $slack} continue
    if {[$east_box yMin] != [$west_box yMin] || [$east_box yMax] != [$west_box yMax]} continue
    foreach net_name {VDD VSS} {
      set west_ends {}
      set east_starts {}
      foreach strap [dict get $macro_straps $net_name] {
        lassign $strap x_low y_low x_high y_high
        if {$y_low < [$west_box yMin] || $y_high > [$west_box yMax]} continue
        if {$x_low >= [$west_box xMin] - $halo && $x_high <= [$west_box xMax] + $halo} {
          dict set west_ends $y_low $x_high
        } elseif {$x_low >= [$east_box xMin] - $halo && $x_high <= [$east_box xMax] + $halo} {
          dict set east_starts $y_low $x_low
        }
      }
      set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      dict for {y_low x_end} $west_ends {
        if {![dict exists $east_starts $y_low]} continue
        odb::dbSBox_create $wire $m8 $x_end $y_low [dict get $east_starts $y_low] [expr {$y_low + $strap_height}] STRIPE
        incr bridges
      }
    }
  }
}
puts "pdn_post: $bridges M8 straps joined across macro halos"

# Every rail and strap must reach the supply pins
check_power_grid -net VDD
check_power_grid -net VSS

# Spare cells, where the configuration names their script
if {[info exists ::env(SPARE_CELLS_TCL)] && $::env(SPARE_CELLS_TCL) ne ""} {
  source $::env(SPARE_CELLS_TCL)
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
