run,stage,clip_lanes,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
grid-m8-rows,floorplan,4,,,,,,,,,power_grid.rst
place-tmax-my,placement,4,,11906,52.3,,,,,,first_placement.rst
place-tmax-r0,placement,4,,11867,52.2,-58.7,-504.5,-10.8,0.100,,first_placement.rst
synth-lanes4,synthesis,4,61976,9453,,22,0,,,,first_placement.rst
synth-lanes2,synthesis,2,58070,8949,,7,0,,,,first_placement.rst
place-nomargin,placement,4,67237,10925,48.0,13.3,0,-9.4,0.100,,first_placement.rst
place-margin,placement,4,68158,10939,48.1,17.0,0,-5.7,0.100,,first_placement.rst
place-lanes4,placement,4,67064,10948,52.0,51.1,0,-10.2,0.100,,first_placement.rst
place-lanes2,placement,2,63536,10438,49.5,-17.5,-349.9,-11.0,0.099,,first_placement.rst
a1-synth,synthesis,2,58617,8806,,20,0,,,,route_a1.rst
a1-place,placement,2,63575,10445,49.6,18.7,0,-5.6,0.100,,route_a1.rst
a1-cts-scan-en-setup,clock tree (stopped),2,,,,-661.7,-2136599.6,,,,route_a1.rst
a1-cts,clock tree,2,69546,11065,52.5,21.7,0,5.6,,,route_a1.rst
a1-grt,global route,2,70946,11187,53.1,16.5,0,6.0,0,,route_a1.rst
a1-route,detailed route,2,70946,11187,53.1,,,,,0,route_a1.rst
a1-final,final (extracted),2,70946,11187,53.1,23.6,0,4.5,,0,route_a1.rst
a2-final,final (extracted),2,70807,11184,53.1,20.3,0,4.6,0,0,signoff_a1.rst
a3-lvt-tree,final (extracted),2,,,,13.9,0,4.3,0,0,route_a3.rst
a3-lvt-bound20,final (extracted),2,,,,24.1,0,5.7,0,,route_a3.rst
a3-slvt-tree,final (extracted),2,,,,27.7,0,5.4,0,,route_a3.rst
a3-noplacerepair-place,placement,2,64561,10446,51.8,-73.1,-2853.0,,,,route_a3.rst
a3-noplacerepair,final (extracted),2,71888,11210,55.6,24.7,0,4.9,0,0,route_a3.rst
a3-synth,synthesis,2,58632,,,,,,,,route_a3.rst
a3-floorplan,floorplan (scan netlist),2,59090,10072,50.0,,,,,,route_a3.rst
a3-place-firstgrid,placement,2,63778,10431,51.7,19.3,0,,,,route_a3.rst
a3-final-firstgrid,final (extracted),2,70797,11117,55.1,32.3,0,4.3,0,0,route_a3.rst
a3-grid-m8rails,final (extracted),2,70797,11117,55.1,32.0,0,4.7,0,0,route_a3.rst
a3-grid-m5,final (extracted),2,,,,37.3,0,5.1,0,0,route_a3.rst
a3-place,placement,2,63754,10433,51.8,18.5,0,,,,route_a3.rst
a3-final,final (extracted),2,70840,11151,55.3,24.5,0,5.0,0,0,route_a3.rst
a3-grid-macrojoin (not kept),final (extracted),2,,,,24.6,0,5.0,0,0,route_a3.rst
ir1-regfiles-astride-vss,final (extracted),2,,,,28.0,0,2.7,,0,ir_drop.rst
ir5-macro-straps-over-rows,final (extracted),2,,,,31.2,0,1.3,,0,ir_drop.rst
h10-hold-margin-10,final (extracted),2,,,,31.5,0,8.0,,0,ir_drop.rst
or-queue-orientation,final (extracted),2,,,,20.3,0,6.8,,0,ir_drop.rst
h15-hold-margin-15,final (extracted),2,,,,20.5,0,11.1,,0,ir_drop.rst
release-a,sign-off,2,75777,11676,57.9,38.5,0,6.0,,0,signoff_release.rst
release-b,sign-off,2,76112,11700,64.5,26.9,0,5.8,,0,signoff_release.rst
release-1.0.1-a,sign-off,2,75777,11676,57.9,38.5,0,6.0,,0,signoff_release_1_0_1.rst
release-1.0.1-b,sign-off,2,76112,11700,64.5,26.9,0,5.8,,0,signoff_release_1_0_1.rst
1g2-gap,sign-off slack,2,76112,11700,64.5,-83.1,,5.8,,,speed_grade_1g2.rst
1g2-g1,placement,2,,10532.6,58.1,20.8,0,,,,speed_grade_1g2.rst
1g2-g2,sign-off timing,2,,,,34.2,0,12.6,0,,speed_grade_1g2.rst
1g2-g3,sign-off,2,76992,11885,65.5,30.1,0,10.1,0,0,speed_grade_1g2.rst
release-1.1-a,sign-off,2,75777,11676,57.9,38.5,0,6.0,,0,signoff_release_1_1.rst
release-1.1-b,sign-off,2,76112,11700,64.5,26.9,0,5.8,,0,signoff_release_1_1.rst
release-1.1-1g2,sign-off,2,76992,11885,65.5,30.1,0,10.1,,0,signoff_release_1_1.rst
b-spares,sign-off,2,77365,11860,65.4,33.4,0,7.8,,0,revision_b1.rst
b1-eco,sign-off,2,77365,11860,65.4,33.4,0,7.7,,0,revision_b1.rst
release-1.2-a,sign-off,2,75777,11676,57.9,38.5,0,6.0,,0,signoff_release_1_2.rst
release-1.2-b,sign-off,2,77365,11860,65.4,33.4,0,7.8,,0,signoff_release_1_2.rst
release-1.2-b1,sign-off,2,77365,11860,65.4,33.4,0,7.7,,0,signoff_release_1_2.rst
release-1.2-1g2,sign-off,2,76992,11885,65.5,30.1,0,10.1,,0,signoff_release_1_2.rst
c-np,sign-off,2,66439,10853,66.1,25.4,0,-4.9,,0,revision_c.rst
c-x,sign-off,2,67841,11036,66.7,36.3,0,1.4,,0,revision_c.rst
release-1.3-a,sign-off,2,75777,11676,57.9,38.5,0,6.0,,0,signoff_release_1_3.rst
release-1.3-b,sign-off,2,77365,11860,65.4,33.4,0,7.8,,0,signoff_release_1_3.rst
release-1.3-b1,sign-off,2,77365,11860,65.4,33.4,0,7.7,,0,signoff_release_1_3.rst
release-1.3-1g2,sign-off,2,76992,11885,65.5,30.1,0,10.1,,0,signoff_release_1_3.rst
release-1.3-c,sign-off,2,67972,11044,66.7,36.3,0,2.2,,0,signoff_release_1_3.rst
release-1.4-a,sign-off,2,75777,11676,57.9,38.5,0,6.0,,0,signoff_release_1_4.rst
release-1.4-b,sign-off,2,77365,11860,65.4,33.4,0,7.8,,0,signoff_release_1_4.rst
release-1.4-b1,sign-off,2,77365,11860,65.4,33.4,0,7.7,,0,signoff_release_1_4.rst
release-1.4-1g2,sign-off,2,76992,11885,65.5,30.1,0,10.1,,0,signoff_release_1_4.rst
release-1.4-c,sign-off,2,67972,11044,66.7,36.3,0,2.2,,0,signoff_release_1_4.rst
release-1.4-wide,sign-off,2,69110,11458,63.8,41.8,0,1.9,,0,signoff_release_1_4.rst
4l-place,placement,4,68026,11354.9,51.6,16.9,0,,,,derivative_4l.rst
4l-hold-eco-3ps,sign-off timing,4,,,,,0,-5.9,,,derivative_4l.rst
4l-hold-eco-routed-budgets,sign-off timing,4,,,,,0,-0.2,,,derivative_4l.rst
4l-tree-c,sign-off,4,74475,12124.5,62.3,23.2,0,2.0,0,0,derivative_4l.rst
4l,sign-off,4,75214,12380.0,63.0,45.5,0,2.4,0,0,derivative_4l.rst
c-mends,sign-off,2,68440,11151,,28.3,0,1.8,0,0,rtl_mends.rst
c-mends-strip30,floorplan,2,,10073,57.5,,,,,,rtl_mends.rst
4l-mends,sign-off,4,,12430,,37.8,0,3.1,0,0,rtl_mends.rst
wide-mends-part,sign-off timing,2,,11383,,30.2,0,1.6,,,rtl_mends.rst
release-1.5-a,sign-off,2,75777,11676,57.9,38.5,0,6.0,,0,signoff_release_1_5.rst
release-1.5-b,sign-off,2,77365,11860,65.4,33.4,0,7.8,,0,signoff_release_1_5.rst
release-1.5-b1,sign-off,2,77365,11860,65.4,33.4,0,7.7,,0,signoff_release_1_5.rst
release-1.5-1g2,sign-off,2,76992,11885,65.5,30.1,0,10.1,,0,signoff_release_1_5.rst
release-1.5-c,sign-off,2,68440,11151,67.1,28.3,0,1.8,,0,signoff_release_1_5.rst
release-1.5-wide,sign-off,2,68471,11383,63.6,30.2,0,1.6,,0,signoff_release_1_5.rst
release-1.5-4l,sign-off,4,75537,12430,63.2,37.8,0,3.1,,0,signoff_release_1_5.rst
