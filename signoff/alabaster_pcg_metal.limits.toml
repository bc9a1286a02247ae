# Alabaster-PCG metal revision: the base with the UNCONVERGED status bit, in a layout of its own on the base's
# outline and pins
kind = "block"
kit = "ihp-sg13g2"

# Step timing equal to the base's, as its sign-off records it in runs/signoff.csv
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
