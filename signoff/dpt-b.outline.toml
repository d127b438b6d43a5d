# Outline of revision B: revision A's die less a strip of 54 rows (14.58 um) along the north edge
[[goal]]
figure = "die_area_um2"
max = 30825
[[goal]]
figure = "die_width_um"
min = 143.424
max = 143.424
[[goal]]
figure = "die_height_um"
min = 214.92
max = 214.92
