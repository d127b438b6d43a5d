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
