# Power grid of dpt

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M2 and M8 both run east-west, so only vertical M9 straps cross every rail, and they are stacked down to
# the rails at each crossing. There is one strap of each net every 5.4 um, so that every 8 um channel
# between macro halos holds both nets. The straps are 1.6 um wide because M9 carries each bump's current
# north and south to the rows between bump rows. The hook after the grid adds M8 straps over the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}

# Two columns of cuts keep each stack narrow, so that it blocks few signal tracks on M3 to M7.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# Macro grids
# Each SRAM gets M5 straps over its M4 supply pins and M8 straps above, which join the M9 straps into a
# mesh. These wide M8 straps stay over the macros because over the rows they would lie on top of the
# rails of both nets and cut the other net's rails off from M9.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macro_masters [$master getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}

# A stack across the whole 0.8 um M8 strap leaves M6 pads 0.8 um tall, over the deck's 0.64 um limit
# (M6.W.2). Four rows of cuts keep them under 0.3 um.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

# M8 to M9 cuts at the default pitch break the spacing rule of the GDS merge.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}
