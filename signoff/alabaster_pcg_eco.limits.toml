# Alabaster-PCG ECO revision: the output stream's pins in the northern third of the east edge
kind = "block"
kit = "ihp-sg13g2"

# input stream and step strobe, west edge, in both modes
[[timing.port]]
name = ["s_axis_*", "step_strobe"]
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name = ["s_axis_*", "step_strobe"]
modes = ["shift"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

# output stream, east edge, in both modes
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Cells added, resized or moved: at most 3% of the base revision's standard cells without fill. The base's
# count is the ECO's placed cells (fill, taps and SRAMs left out) less those that the ECO added, plus those
# that it removed, so the bar follows the base that the ECO was run on.
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03

# Step timing equal to the base revision's, as its sign-off records it in runs/signoff.csv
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
