# One session of the views read-back, started by scripts/check_views.py with the VIEW_CHECK_* variables

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting VIEW_CHECK_MODE]
set out [open [setting VIEW_CHECK_OUT] w]

# Shapes of a master's pins and obstructions, in microns
proc box_line {kind name box} {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $kind $name $layer_name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Worst path of each group from or to every port
proc report_ports {out} {
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      with_output_to_variable text { report_checks $side $object -path_delay $delay -format end -digits 3 -no_line_splits }
      puts $out "### $port $direction $delay"
      puts $out $text
    }
  }
}

switch $mode {
  lef {
    # Abstract read into a fresh database with the kit's technology LEF only
    foreach lef [setting VIEW_CHECK_TECH_LEF] { read_lef $lef }
    read_lef [setting VIEW_CHECK_LEF]
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      set found [$lib findMaster [setting VIEW_CHECK_TOP]]
      if {$found ne "NULL"} { set master $found }
    }
    if {$master eq ""} {
      puts "check_views: FAIL, no macro [setting VIEW_CHECK_TOP] in [setting VIEW_CHECK_LEF]"
      exit 1
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $out [format "size\t%.4f\t%.4f" [expr {double([$master getWidth]) / $dbu}] \
      [expr {double([$master getHeight]) / $dbu}]]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      puts $out "pin\t$name\t[$mterm getIoType]\t[$mterm getSigType]"
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { puts $out [box_line shape $name $box] }
      }
    }
    foreach box [$master getObstructions] { puts $out [box_line obstruction - $box] }
  }

  flat {
    # The routed block at one corner
    foreach lef [setting VIEW_CHECK_LEFS] { read_lef $lef }
    foreach lib [setting VIEW_CHECK_LIBS] { read_liberty $lib }
    set design [setting VIEW_CHECK_DESIGN]
    if {[file extension $design] eq ".def"} { read_def $design } else { read_db $design }
    read_sdc [setting VIEW_CHECK_SDC]
    if {[setting VIEW_CHECK_SPEF] ne ""} { read_spef [setting VIEW_CHECK_SPEF] }
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    puts $out [format "size\t%.4f\t%.4f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { puts $out [box_line shape [$bterm getName] $box] }
      }
    }
    report_ports $out
  }

  constraints {
    # The routed block under a mode's SDC. The mode's own SDC gets the sign-off's procedures with the tree
    # marked as built, as in sign-off. A delivered SDC is read where no file can be sourced.
    foreach lef [setting VIEW_CHECK_LEFS] { read_lef $lef }
    foreach lib [setting VIEW_CHECK_LIBS] { read_liberty $lib }
    set design [setting VIEW_CHECK_DESIGN]
    if {[file extension $design] eq ".def"} { read_def $design } else { read_db $design }
    if {[setting VIEW_CHECK_SPEF] ne ""} { read_spef [setting VIEW_CHECK_SPEF] }
    if {[setting VIEW_CHECK_HELPER] eq "1"} {
      set ::clock_tree_built 1
    } else {
      rename source {}
      proc source {args} {
        puts "check_views: FAIL, [setting VIEW_CHECK_SDC] sources [lindex $args end], which the integration team does not have"
        exit 1
      }
    }
    read_sdc [setting VIEW_CHECK_SDC]
    set_propagated_clock [all_clocks]
    report_ports $out
  }

  model {
    # The timing model alone under a scratch top
    read_liberty [setting VIEW_CHECK_MODEL]
    read_verilog [setting VIEW_CHECK_NETLIST]
    link_design [setting VIEW_CHECK_TOP]
    read_sdc [setting VIEW_CHECK_SDC]
    set_propagated_clock [all_clocks]
    report_ports $out
  }

  default {
    puts "check_views: FAIL, unknown session '$mode'"
    exit 1
  }
}

close $out
exit 0
