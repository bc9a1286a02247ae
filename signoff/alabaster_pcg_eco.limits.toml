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

# Cells added, resized or moved: at most 3% of the base revision's 49,168 standard cells without fill
# (1,475), counted in the base's final DEF as every component that is neither sg13g2_fill_* nor an SRAM:
#   awk '/^COMPONENTS/,/^END COMPONENTS/' build/eco/base/6_final.def | grep '^ *- ' \
#     | grep -c -v -e sg13g2_fill_ -e RM_IHPSG13
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1475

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
