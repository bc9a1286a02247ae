# Clock crossings and resets

# The two clocks are asynchronous and every crossing ends in a synchronizer or a qualified hold register.
# Bound each crossing to one functional core period, crossing_bound, which the mode sets; its hold check
# means nothing.

# Core to bus data passes a synchronizer or is held while a synchronized flag is raised
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Bus to core data passes a synchronizer or is held while a synchronized flag is raised
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Resets are asserted asynchronously and released through a synchronizer, so they are bounded like a crossing
set reset_ports [get_ports {rst_core_n hresetn}]
# Reset assertion is asynchronous to both clocks
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Reset assertion has no hold relation to either clock
set_false_path -hold -from $reset_ports
