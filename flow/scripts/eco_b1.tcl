# Revision B1: metal-only change of revision B's routed database
#
# The patch from scripts/eco_patch.py wires spare cells into revision B's netlist. Only wires change:
# no cell is added, moved, resized or removed, fill included. Each net whose pins change
# keeps its wires; the router adds the new branches on M2 to M5, so that the masks of M6 to M9 stay
# as they are. The patch takes nets with wires above M5 only through a spare buffer beside their driver.

set platform $::env(PLATFORM_DIR)
read_db $::env(ECO_DB_IN)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC_IN)
source $platform/setRC.tcl
set_thread_count $::env(NUM_CORES)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set touched [dict create]

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_iterm {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "ECO: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $instance"
  }
  return $iterm
}

# New nets for the outputs of the used spares
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}

global_route -start_incremental

# Used spares leave their ties, and revision B's gates move the named pins to the new nets. The spares
# and their tie nets are dont_touch against repair, so each is released for its edit and held again after it.
foreach connection [concat $eco_spare_pins $eco_moved_pins] {
  lassign $connection instance pin net_name function
  set iterm [eco_iterm $block $instance $pin]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set net_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_held
  }
  set net [eco_net $block $net_name]
  $iterm connect $net
  dict set touched $net_name 1
  $inst setDoNotTouch $held
  puts "ECO: $instance/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name ($function)"
}

puts "ECO: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
# Touched nets with no wire above M5 keep their new branches on M2 to M5. The layer range is set by
# the router's own hook, since OpenROAD sets it for the whole block only, which routes every net with
# wires above it again.
set ::eco_bounded_nets {}
foreach name [dict keys $touched] {
  if {[lsearch -exact $eco_upper_nets $name] < 0} {
    lappend ::eco_bounded_nets $name
  }
}
set ::eco_route_layers M2-M5
if {[info exists ::env(ECO_ROUTE_TCL)]} {
  source $::env(ECO_ROUTE_TCL)
}

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1

write_db $::env(ECO_DB_OUT)
