# Hook before the clock tree is built

set block [ord::get_db_block]

# cfg_clk gate beside the clock pin
set gate [$block findInst {u_clocking\/u_cfg_gate\/u_icg}]
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 2 * $row_height}]
$gate setPlacementStatus PLACED

# The tree builder stops at a sink that is dont_touch, so the lockup latches are freed until the tree stands.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { $inst setDoNotTouch 0 }
}

# SRAM clock pins are taken off here and hung on a tap of the register tree after it is built. Where
# the pin has a clock gate of its own, the gate's clock input is taken off instead, and the gate stays.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName] ""]
      $iterm disconnect
    } else {
      set gate_clock [$gate findITerm CLK]
      lappend ::sram_clock_pins [list [$inst getName] $pin [[$gate_clock getNet] getName] [$gate getName]]
      $gate_clock disconnect
    }
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins off the tree,\
  [llength [lsearch -all -not -index 3 $::sram_clock_pins {}]] of them behind their own clock gate"

# Clock wires are mostly on M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5
