# Outline of the derivative: 515 rows, the east-west side 1.6 times the north-south side
[[goal]]
figure = "die_width_um"
min = 229.392
max = 229.392
[[goal]]
figure = "die_height_um"
min = 143.37
max = 143.37
