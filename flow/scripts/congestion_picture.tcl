# Routing congestion heat map of a placed DEF, routed globally again with the flow's layers and
# adjustment, as a picture and as a table of gcells

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The platform's adjustment of 0.25 on every signal layer, as in the flow's global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose

# Macros and the heat map alone, with its legend
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] $::env(PICTURE_FILE)
  gui::dump_heatmap Routing $::env(PICTURE_TABLE)
}
gui::show draw_picture false
