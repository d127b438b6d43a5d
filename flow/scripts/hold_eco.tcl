# Hold ECO on the routed block, from its extracted parasitics
#
# The repairs before routing see estimated wires, which at the fast corner differ from the extracted
# ones by up to 20 ps on single endpoints. Here the routed wires are extracted as the sign-off extracts
# them, and hold is repaired once more with HOLD_ECO_MARGIN. Cells already placed are locked, so only the
# new buffers are legalized, and only the nets whose pins changed are routed again.

set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set eco_dir $::env(RESULTS_DIR)/hold_eco
file mkdir $eco_dir

# Parasitics of each corner from the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/routed.spef
}

# Where the configuration asks, the port budgets count again from the registers' mean clock arrival on the
# routed tree, as the final report and the sign-off count them. Left at the arrival chosen before
# routing, the derivative dpt_4l's hit and stream inputs met hold here and missed it at sign-off.
if {[info exists ::env(HOLD_ECO_SDC)] && $::env(HOLD_ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(HOLD_ECO_SDC)
}
set_propagated_clock [all_clocks]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "hold_eco: worst hold before [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, margin $margin ps"

# Options of the layout tool's hold repair, where the configuration names them
set options {}
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
  set options $::hold_repair_options
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin {*}$options -verbose
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed lose their wires and are routed again.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "hold_eco: [llength $changed] nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args

# Timing of the repaired block, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/repaired.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/repaired.spef
}
puts "hold_eco: worst hold after [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
