# Alabaster-PCG low-power revision limits: the block's limits, its outline and three lanes, and a power goal
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 30,000-cell estimate (about 40,000 synthesized at three lanes)
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 137 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# fabric clock, 80 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.38, 0.38]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.38, 0.38]

# input stream and step strobe, west edge
[[timing.port]]
name = ["s_axis_*", "step_strobe"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# output stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# AHB-Lite, south edge, on the fabric clock
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# step timing, from the testbench's FIGURE lines
[[goal]]
figure = "iteration_margin_cycles"
value = "460 + 768 / bench_lanes - bench_max_iteration_cycles"
min = 0

[[goal]]
figure = "bench_max_first_beat_cycles"
max = 6400

[[goal]]
figure = "bench_step_cycles"
max = 6850

# three lanes, as the bench reads them from the LANES register, so that the revision is a drop-in
[[goal]]
figure = "bench_lanes"
min = 3
max = 3

# power on the bench's workload at the typical corner and 137 MHz: 15% below the 52.41 mW of
# release 1.2's metal revision
[[goal]]
figure = "power_mw"
max = 44.5

# the base revision's outline, so that the low-power revision is a drop-in
[[goal]]
figure = "die_area_um2"
min = 2470000
max = 2630000
