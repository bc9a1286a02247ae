# Alabaster-PCG metal revision: the UNCONVERGED status bit in the metal and via layers of release 1.1
kind = "block"
kit = "ihp-sg13g2"

# Only the patch's nets are routed again: the 21 nets whose pins the patch changes (7 new, 9 taps and the
# read data's old input, 5 tie nets of the spare group)
[[goal]]
figure = "nets_rerouted"
max = 21

# No cell added, removed, moved or resized, fill included
[[goal]]
figure = "metal_cells_touched"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# Step timing equal to release 1.1's, as its sign-off records it in runs/signoff.csv
[[goal]]
figure = "bench_step_cycles"
min = 6463
max = 6463

[[goal]]
figure = "bench_first_beat_cycles"
min = 6400
max = 6400

[[goal]]
figure = "bench_iteration_cycles"
min = 608
max = 608
