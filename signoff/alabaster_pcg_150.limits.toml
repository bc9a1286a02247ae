# Alabaster-PCG 150 MHz grade limits: the block's limits with the faster core clock and a 45 us step
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 30,000-cell estimate (about 40,000 synthesized at three lanes)
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 150 MHz grade (6.666 ns, at least 150 MHz)
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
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
max = 6750

# step time at the grade's clock: a 45 us simulation step (6,750 cycles of 6.666 ns)
[[goal]]
figure = "step_time_us"
value = "bench_step_cycles * 6.666 / 1000"
max = 45.0

# the base revision's outline, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
min = 2470000
max = 2630000
