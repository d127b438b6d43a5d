# Picture of a placed or routed DEF; the picture target of flow/Makefile.inc makes doc/layout.png with it

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires; the supply straps would hide the rest. The view is drawn by a proc
# that the offscreen window runs.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Optional marks: spare cells in one colour, the nets of a change in another, over the cells alone
  if {[info exists ::env(PICTURE_MARK_NETS)]} {
    gui::set_display_controls "Nets/*" visible false
  }
  if {[info exists ::env(PICTURE_MARK_CELLS)]} {
    select -type Inst -name $::env(PICTURE_MARK_CELLS) -highlight 0
  }
  if {[info exists ::env(PICTURE_MARK_NETS)]} {
    select -type Net -name $::env(PICTURE_MARK_NETS) -highlight 1
  }
  gui::fit
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] $::env(PICTURE_FILE)
}
gui::show draw_picture false
