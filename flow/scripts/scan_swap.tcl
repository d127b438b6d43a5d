# Scan flops: every DFFHQN becomes its SDFH twin of the same drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    continue
  }
  # Spare flops stay plain and off the chains, so that a metal-only change can wire one in with its own clock.
  if {[string match spare_* [$inst getName]]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }

  # The scan input loops back to the flop's own output until the chains are stitched after global
  # placement. With scan_en on its real net, functional timing already goes through the scan mux.
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr left }
}
if {$left > 0} {
  error "scan_swap: $left DFFHQN flops left"
}
puts "scan_swap: $swapped flops swapped to SDFH"
