# Hand-off views of the routed block for one corner: timing model, its outputs at their constraint load,
# and on request the abstract LEF
# Run once for each corner, in a session of its own: with both corners loaded, the fast model would
# take the slow corner's clock-to-output and hide hold misses at the top.

foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
if {[file extension $::env(VIEW_DB)] eq ".def"} {
  read_def $::env(VIEW_DB)
} else {
  read_db $::env(VIEW_DB)
}

# The SDC is read without set_driving_cell, which the model would add to every arc from an input.
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_SPEF) ne ""} { read_spef $::env(VIEW_SPEF) }
set_propagated_clock [all_clocks]

set model $::env(VIEW_MODEL)
write_timing_model -library_name [lindex [split [file tail $model] .] 0] $model

# Each output with no load and with the load of the constraints, derates off as in the model's arcs
if {[info exists ::env(VIEW_LOADS)] && $::env(VIEW_LOADS) ne ""} {
  unset_timing_derate
  set out [open $::env(VIEW_LOADS) w]
  puts $out [join {port load arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
    slew_max_rise slew_max_fall slew_min_rise slew_min_fall} \t]
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} continue
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    foreach applied [list 0 $load] {
      set_load $applied $port
      set row [list [get_full_name $port] $applied]
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
          slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend row [get_property $port $property]
      }
      puts $out [join $row \t]
    }
  }
  close $out
}

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
