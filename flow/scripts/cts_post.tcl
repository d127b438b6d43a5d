# Hook after the clock tree is built

set block [ord::get_db_block]

# Constraints on the built tree
set ::clock_tree_built 1
source $::env(DPT_FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc slow_arrival {pin_name} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin_name] }
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the register tree, from the clock port down through buffers, not through clock gates
set candidates {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set child [$output getNet]
    if {$child eq "NULL"} continue
    set name "[string map {\\ {}} [$inst getName]]/Y"
    set arrival [slow_arrival $name]
    if {$arrival eq ""} continue
    lappend candidates [list $child $arrival {*}[center [$inst getBBox]]]
    lappend pending $child
  }
}

# SRAM clock pins lead the registers' mean arrival by 60 ps
set register_arrival [mean_clock_arrival core_clk slow]
set target [expr {$register_arrival - 60}]
puts "cts_post: register tree mean arrival [format %.1f $register_arrival] ps, SRAM target [format %.1f $target] ps,\
  [llength $candidates] tap candidates"

# Pick the tree net whose arrival, plus the tap buffer and its wire, lands nearest the target.
# Distance is charged at 0.2 ps per micron, so that a far net wins only by a clear margin.
proc pick_tap {candidates target offset x y} {
  set best ""
  set best_cost 1e9
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    set cost [expr {abs($arrival + $offset - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# One tap buffer for each SRAM, beside its clock pin
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set taps {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend taps $inst_name $pin
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_buffers {}
dict for {inst_name pins} $taps {
  set macro [$block findInst $inst_name]
  lassign [center [[$macro findITerm [lindex $pins 0]] getBBox]] x y
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set bx [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + 2 * $dbu}]
  }
  set short [string map {\\ {} / _} $inst_name]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$short]
  set tap_net [odb::dbNet_create $block sram_clock_tap_${short}_clk]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  foreach pin $pins {
    [$macro findITerm $pin] connect $tap_net
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  lappend tap_buffers [list $buffer $macro [lindex $pins 0] $bx $y]
}

# The tap's own delay is first guessed, then measured for each SRAM, and the best of four passes is kept.
set offsets {}
set best {}
foreach tap $tap_buffers { dict set offsets [lindex $tap 0] 25.0 }
for {set pass 1} {$pass <= 5} {incr pass} {
  foreach tap $tap_buffers {
    lassign $tap buffer macro pin x y
    if {$pass <= 4} {
      set chosen [pick_tap $candidates $target [dict get $offsets $buffer] $x $y]
    } else {
      set chosen [lindex [dict get $best $buffer] 1]
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $chosen 0]
    dict set chosen_of $buffer $chosen
  }
  estimate_parasitics -placement
  foreach tap $tap_buffers {
    lassign $tap buffer macro pin x y
    set arrival [slow_arrival "[string map {\\ {}} [$macro getName]]/$pin"]
    set chosen [dict get $chosen_of $buffer]
    dict set offsets $buffer [expr {$arrival - [lindex $chosen 1]}]
    set error [expr {abs($arrival - $target)}]
    if {![dict exists $best $buffer] || $error < [lindex [dict get $best $buffer] 0]} {
      dict set best $buffer [list $error $chosen]
    }
    if {$pass == 5} {
      puts "cts_post: [string map {\\ {}} [$macro getName]]/$pin at [format %.1f $arrival] ps,\
        [format %.1f [expr {$register_arrival - $arrival}]] ps ahead of the registers"
    }
  }
}

foreach tap $tap_buffers { [lindex $tap 0] setDoNotTouch 1 }
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# The SDC holds scan_en at 0 for sign-off's functional mode. The flow times it free instead, so that
# repair also meets hold on the shift paths into the scan inputs. Setup from scan_en is left out,
# because it switches only in scan mode, at the shift clock's period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
source [file join [file dirname [info script]] timing_report.tcl]
timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt

write_def $::env(RESULTS_DIR)/4_cts.def
