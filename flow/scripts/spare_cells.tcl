# Spare cell islands for metal-only changes, on a 20 um grid over the free core area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {![info exists ::env(START_UTILIZATION_CEILING)] || $::env(START_UTILIZATION_CEILING) eq ""} {
  error "spare_cells: START_UTILIZATION_CEILING is not set"
}
set ceiling $::env(START_UTILIZATION_CEILING)

# Island, west to east, with its tie cell in the middle. Each gate has the smallest width of its kind, in
# the strongest drive of that width.
set island {
  dff_0 DFFHQNx1_ASAP7_75t_L
  nand2_0 NAND2xp5_ASAP7_75t_L
  nor2_0 NOR2xp33_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
  aoi22 AOI22xp5_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  oai22 OAI22xp5_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  nor2_1 NOR2xp33_ASAP7_75t_L
  nand2_1 NAND2xp5_ASAP7_75t_L
  dff_1 DFFHQNx1_ASAP7_75t_L
}
set island_width 0
set island_height 0
foreach {role name} $island {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare_cells: no master $name" }
  dict set masters $role $master
  incr island_width [$master getWidth]
  set island_height [expr {max($island_height, [$master getHeight])}]
}
set island_area [expr {double($island_width) * $island_height / $dbu / $dbu}]

# Keep-outs: macros with their halos, and every placement blockage, so that channel mouths stay clear
set halos {}
set blockages {}
set hard {}
set taken {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend halos [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    continue
  }
  if {[$inst isPlaced]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  if {![string match *WELLTAP* [$master getType]] && ![string match *SPACER* [$master getType]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} { lappend hard [lindex $blockages end] }
}
set keepouts [concat $halos $blockages]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Free core area: the core less the macros' halos and the hard blockages, as the floorplan check counts it
set core_set [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked [odb::orSets [lmap box [concat $halos $hard] { odb::newSetFromRect {*}$box }]]
set free [expr {double([$core dx]) * [$core dy]}]
foreach rect [odb::getRectangles [odb::andSet $blocked $core_set]] {
  set free [expr {$free - double([$rect dx]) * [$rect dy]}]
}
set free [expr {$free / $dbu / $dbu}]

# Grid: as many points as fit a 20 um pitch in each direction, centred in the core. Each island takes the
# legal spot nearest its point within 1.08 um, which steps round tap cells without leaving the grid.
set pitch [expr {round(20.0 * $dbu)}]
set reach [expr {round(1.08 * $dbu)}]
set columns [expr {[$core dx] / $pitch + 1}]
set grid_rows [expr {[$core dy] / $pitch + 1}]
set x_first [expr {([$core xMin] + [$core xMax]) / 2 - ($columns - 1) * $pitch / 2}]
set y_first [expr {([$core yMin] + [$core yMax]) / 2 - ($grid_rows - 1) * $pitch / 2}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}

set spots {}
set empty 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x_target [expr {$x_first + $column * $pitch - $island_width / 2}]
    set y_target [expr {$y_first + $grid_row * $pitch - $island_height / 2}]
    set candidates {}
    foreach row $rows {
      lassign $row x_low y_low x_high y_high site orient
      if {abs($y_low - $y_target) > $reach} continue
      set first [expr {$x_low + int(ceil(double($x_target - $reach - $x_low) / $site)) * $site}]
      for {set x [expr {max($first, $x_low)}]} {$x <= $x_target + $reach} {incr x $site} {
        if {$x + $island_width > $x_high} break
        lappend candidates [list [expr {abs($x - $x_target) + abs($y_low - $y_target)}] $x $y_low $orient]
      }
    }
    set spot ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost x y orient
      set box [list $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]
      set clear 1
      foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { set clear 0; break }
      }
      if {$clear && [dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {[lindex $span 0] < [lindex $box 2] && [lindex $box 0] < [lindex $span 1]} { set clear 0; break }
        }
      }
      if {$clear} {
        set spot [list $grid_row $column $x $y $orient]
        break
      }
    }
    if {$spot eq ""} {
      incr empty
    } else {
      lappend spots $spot
      dict lappend taken [lindex $spot 3] [list [lindex $spot 2] [expr {[lindex $spot 2] + $island_width}]]
    }
  }
}

# Starting utilization with the spares, held to the ceiling before any is inserted
set spare_area [expr {[llength $spots] * $island_area}]
set share [expr {($cell_area + $spare_area) / $free}]
puts [format "spare_cells: %d islands of %.3f um2 on the %dx%d grid (%d points without room), %.1f um2;\
  %.1f um2 of cells with the spares on %.1f um2 of free core area is %.2f%%, ceiling %.2f%%" \
  [llength $spots] $island_area $columns $grid_rows $empty $spare_area [expr {$cell_area + $spare_area}] $free \
  [expr {100 * $share}] [expr {100 * $ceiling}]]
if {$share > $ceiling} {
  error [format "spare_cells: starting utilization %.2f%% is over the ceiling of %.2f%%" [expr {100 * $share}] \
    [expr {100 * $ceiling}]]
}

# Islands: every input on the island's tie cell, outputs open, fixed and dont_touch. The flops' clock
# pins are tied too, so they load no clock tree.
foreach spot $spots {
  lassign $spot grid_row column x y orient
  set prefix spare_${grid_row}_${column}
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set cells {}
  foreach {role name} $island {
    set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {$role eq "tie" || [$iterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  # The database refuses to connect a pin of a dont_touch cell (ODB-0369), so dont_touch comes last.
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}
global_connect
