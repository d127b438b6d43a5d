# Port buffers
# Rebuffering can replace a port's buffer, and a later repair may then take the new one out, which leaves
# the port on logic. Each such port gets a buffer again, beside its pin; clock ports are left to the tree.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_sources} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB)} [$master getName]]} continue
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} { set bare 1 }
  }
  if {!$bare} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer_net
  incr port_buffers
}
puts "port_buffers: $port_buffers port buffers put back"
