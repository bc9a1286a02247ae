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

# Resets

# Bound the core reset like a crossing. rst_core_n is asynchronous to clk_core. It reaches only its synchronizer
# in functional mode, and every core register in shift mode, where the tester holds it inactive while the
# chains shift.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Drop its removal check, since the synchronizer takes a release at any time and shift mode holds it inactive
set_false_path -hold -from [get_ports rst_core_n]

# Bus reset synchronizer, the only place where hresetn is not timed as a bus input
set bus_reset_synchronizer [get_cells u_bus_reset.*]
# Bound the bus reset into its own synchronizer like a crossing. The bound counts from hclk's edge, as the port
# has the bus input delay, so it is one core period past that delay.
set_max_delay [expr {$crossing_bound + $bus_reset_delay}] -ignore_clock_latency -from [get_ports hresetn] \
    -to $bus_reset_synchronizer
# Drop the removal check there, since a release inside the first stage's window only delays the bridge's bus
# side by an hclk cycle
set_false_path -hold -from [get_ports hresetn] -to $bus_reset_synchronizer
