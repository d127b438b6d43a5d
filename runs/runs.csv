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
