# Scan chains by placement, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set cfg_gate u_clocking/u_cfg_gate/u_icg
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Repair steps may resize or remove cells placed by a script, so the port buffers and the lockup latch
# are made dont_touch as soon as they are wired.

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# Clock of a flop: cfg_clk if its clock pin traces back through buffers and gates to the cfg_clk gate
proc clock_of {net gate} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return core_clk }
    set inst [$driver getInst]
    if {[string map {\\ {}} [$inst getName]] eq $gate} { return cfg_clk }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $inst A]
    } else {
      return core_clk
    }
  }
  return core_clk
}

# Snake order: bands from north to south, west to east and back
proc snake {flops band_count} {
  if {![llength $flops]} { return {} }
  set ys [lmap flop $flops { lindex $flop 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set band [expr {([tcl::mathfunc::max {*}$ys] - $low) / double($band_count) + 1}]
  set order {}
  foreach flop $flops {
    lappend order [linsert $flop end [expr {int(([lindex $flop 2] - $low) / $band)}]]
  }
  set result {}
  set bands [lsort -integer -unique -decreasing [lmap flop $order { lindex $flop 3 }]]
  foreach index $bands {
    set members [lsearch -all -inline -integer -index 3 $order $index]
    set members [lsort -integer -index 1 $members]
    if {$index % 2} { set members [lreverse $members] }
    lappend result {*}[lmap flop $members { lindex $flop 0 }]
  }
  return $result
}

# Flops in the order of a chain file, checked against the flops here and against the chain lengths
# that this script gives the same count
proc chain_file_order {path flops chain_count} {
  set file [open $path]
  set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  set listed {}
  set lengths [lrepeat $chain_count 0]
  foreach row $rows {
    lassign [split $row "\t"] chain position kind instance
    if {$kind ne "flop"} continue
    lappend listed [list $chain $position $instance]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $listed]] { lindex $entry 2 }]
  set escaped {}
  foreach flop $flops { dict set escaped [string map {\\ {}} [lindex $flop 0]] [lindex $flop 0] }
  if {[llength $order] != [dict size $escaped] || [llength [lsort -unique $order]] != [llength $order]} {
    error "scan_stitch: $path lists [llength $order] flops, the design has [dict size $escaped]"
  }
  set total [llength $order]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    if {[lindex $lengths $chain] != $length} {
      error "scan_stitch: chain $chain of $path has [lindex $lengths $chain] flops, not $length"
    }
  }
  set result {}
  foreach name $order {
    if {![dict exists $escaped $name]} { error "scan_stitch: $name of $path is not a scan flop here" }
    lappend result [dict get $escaped $name]
  }
  puts "scan_stitch: order of $path"
  return $result
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops and their clocks
set flops {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  # Spare flops are plain flops off the chains, so that a metal-only change can wire one in with its own clock.
  if {[string match spare_* $name]} {
    error "scan_stitch: spare flop $name is a scan flop"
  }
  if {[regexp {^u_clocking/u_(core|cfg|divider)_sync/stage_} [string map {\\ {}} $name]]} {
    error "scan_stitch: synchronizer flop $name is a scan flop"
  }
  set clock [clock_of [pin_net $inst CLK] $cfg_gate]
  set box [$inst getBBox]
  dict lappend flops $clock [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_flops [dict get $flops core_clk]
set cfg_flops [dict get $flops cfg_clk]

# One order over the die with the cfg_clk flops at its end, so that at most one chain changes clock.
# SCAN_CHAIN_ORDER names the chain file of an earlier layout of the same netlist, whose chains are then
# kept flop for flop: a new order would rewire the scan inputs, which an equivalence against that layout
# does not accept.
if {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) ne ""} {
  set order [chain_file_order $::env(SCAN_CHAIN_ORDER) [concat $core_flops $cfg_flops] $chain_count]
} else {
  set order [concat [snake $core_flops [expr {2 * $chain_count}]] [snake $cfg_flops 4]]
}
set clock_of_flop {}
foreach flop $core_flops { dict set clock_of_flop [lindex $flop 0] core_clk }
foreach flop $cfg_flops { dict set clock_of_flop [lindex $flop 0] cfg_clk }

set total [llength $order]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tkind\tinstance\tclock\tinverts"

set start 0
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length
  set position 0

  # Scan input buffer
  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  place_near $buffer {*}[port_center scan_in\[$chain\]]
  $buffer setDoNotTouch 1
  puts $chain_file "$chain\t[incr position]\tinput\tscan_in\[$chain\]\t\t0"

  set last ""
  foreach name $members {
    set flop [$block findInst $name]
    set clock [dict get $clock_of_flop $name]

    # Lockup latch, clocked by the launching flop and open while its clock is low
    if {$last ne "" && $clock ne [dict get $clock_of_flop [$last getName]]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm CLK] connect [pin_net $last CLK]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latched
      set box [$last getBBox]
      place_near $latch [$box xMin] [$box yMin]
      $latch setDoNotTouch 1
      set previous $latched
      incr lockups
      puts $chain_file "$chain\t[incr position]\tlockup\tscan_lockup_$chain\t[dict get $clock_of_flop [$last getName]]\t0"
    }

    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $flop QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$chain\t[incr position]\tflop\t[string map {\\ {}} $name]\t$clock\t1"
    set last $flop
  }

  # Scan output buffer in place of the RTL's constant driver
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other getNet] ne "NULL" && [$other getIoType] eq "OUTPUT"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  place_near $buffer {*}[port_center scan_out\[$chain\]]
  $buffer setDoNotTouch 1
  puts $chain_file "$chain\t[incr position]\toutput\tscan_out\[$chain\]\t\t0"
}
close $chain_file

if {$start != $total} {
  error "scan_stitch: $start of $total flops in chains"
}
global_connect
write_verilog $::env(RESULTS_DIR)/3_3_place_gp_scan.v
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]\
  flops, [llength $core_flops] on core_clk and [llength $cfg_flops] on cfg_clk, $lockups lockup latch(es)"
