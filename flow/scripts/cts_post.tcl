# Hook after the clock tree is built

set block [ord::get_db_block]

# Constraints on the built tree
# The port budgets take as reference the register nearest the mean clock arrival, chosen when the SDC
# is read. With CTS_SDC_AFTER_PARASITICS the tree's wires are estimated first, as the sign-off reads its
# parasitics before the SDC; read before them, the choice missed the mean by up to 8 ps at the fast
# corner, which the repair then took for hold margin on every input port.
set ::clock_tree_built 1
if {[info exists ::env(CTS_SDC_AFTER_PARASITICS)] && $::env(CTS_SDC_AFTER_PARASITICS)} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source $::env(DPT_FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# In scan shift the register ports count from scan_clk's mean arrival, which is core_clk's registers',
# while the functional constraints count them from cfg_clk's, some 40 ps later behind its gate. With
# SHIFT_PORT_REFERENCE the earlier reference is added for hold, so that the repair covers both modes.
if {[info exists ::env(SHIFT_PORT_REFERENCE)] && $::env(SHIFT_PORT_REFERENCE)} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $csr_inputs
}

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
set gates {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  dict lappend taps $inst_name $pin
  dict set gates $inst_name $pin $gate_name
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Each SRAM gets one tap: a buffer beside its clock pin, or where the pins have clock gates of their own,
# the gates themselves, moved beside the pin. A gate already drives the pin within its slew limit, and a
# buffer ahead of it would only add delay that the tap has to find earlier in the tree.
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
  set gated [lsearch -all -inline -not [lmap pin $pins { dict get $gates $inst_name $pin }] {}]
  if {[llength $gated]} {
    set inputs {}
    set gate_offset 0
    foreach gate_name $gated {
      set gate [$block findInst $gate_name]
      $gate setLocation $bx [expr {$y + $gate_offset * $row_height}]
      $gate setPlacementStatus PLACED
      lappend inputs [$gate findITerm CLK]
      set gate_offset [expr {$gate_offset + 1}]
    }
    lappend tap_buffers [list [lindex $gated 0] $inputs $macro [lindex $pins 0] $bx $y gate]
    continue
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
  lappend tap_buffers [list $buffer [list [$buffer findITerm A]] $macro [lindex $pins 0] $bx $y buffer]
}

# The tap's own delay is first guessed, then measured for each SRAM, and the best of four passes is kept.
set offsets {}
set best {}
foreach tap $tap_buffers { dict set offsets [lindex $tap 0] 25.0 }
for {set pass 1} {$pass <= 5} {incr pass} {
  foreach tap $tap_buffers {
    lassign $tap buffer inputs macro pin x y
    if {$pass <= 4} {
      set chosen [pick_tap $candidates $target [dict get $offsets $buffer] $x $y]
    } else {
      set chosen [lindex [dict get $best $buffer] 1]
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect [lindex $chosen 0]
    }
    dict set chosen_of $buffer $chosen
  }
  estimate_parasitics -placement
  foreach tap $tap_buffers {
    lassign $tap buffer inputs macro pin x y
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

foreach tap $tap_buffers {
  if {[lindex $tap end] eq "buffer"} {
    [lindex $tap 0] setDoNotTouch 1
  } else {
    foreach input [lindex $tap 1] { [$input getInst] setDoNotTouch 1 }
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# The SDC holds scan_en at 0 for sign-off's functional mode. The flow times it free instead, so that
# repair also meets hold on the shift paths into the scan inputs. Setup from scan_en is left out,
# because it switches only in scan mode, at the shift clock's period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
repair_timing_helper

# On the derivative the repair took out the buffer of leaf_ready, which the sign-off's electrical check
# failed. The other layouts keep theirs through the tree, and their releases are kept as they are.
if {[info exists ::env(PORT_BUFFERS_AFTER_REPAIR)] && $::env(PORT_BUFFERS_AFTER_REPAIR) == 1} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
source [file join [file dirname [info script]] timing_report.tcl]
timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt

write_def $::env(RESULTS_DIR)/4_cts.def
