# Outline of the derivative: 858 rows, the north-south side 1.6 times the east-west side
[[goal]]
figure = "die_width_um"
min = 147.42
max = 147.42
[[goal]]
figure = "die_height_um"
min = 235.98
max = 235.98
