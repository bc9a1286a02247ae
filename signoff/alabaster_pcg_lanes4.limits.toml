# Alabaster-PCG four-lane derivative limits: the block's limits with ten SRAMs and an outline of its own
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 30,000-cell estimate, which was made for four lanes (about 43,600 synthesized)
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

# four lanes, as the bench reads them from the LANES register
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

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

# outline: a 2:1 rectangle at 53% utilization of the routed block, about 1,505,000 um2 of standard cells
# and ten SRAMs over a core of about 2,383 x 1,192 um, a die of about 2.90 mm2; the window is about 5%
# either side because the estimate is scaled from the three-lane layout before the first placement
[[goal]]
figure = "die_area_um2"
min = 2750000
max = 3060000
