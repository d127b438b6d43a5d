# Hold ECO from the extracted wires, where the configuration asks for it
if {[info exists ::env(HOLD_ECO_TCL)] && $::env(HOLD_ECO_TCL) ne ""} {
  source $::env(HOLD_ECO_TCL)
}

# Routed DEF, before fill
write_def $::env(RESULTS_DIR)/5_2_route.def
