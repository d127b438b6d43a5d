# Hand-off views of the routed block for one corner: timing model, and on request the abstract LEF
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
write_timing_model -library_name [file rootname [file tail $model]] $model

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
