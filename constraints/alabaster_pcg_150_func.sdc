# Alabaster-PCG 150 MHz grade, functional mode

# Start from the base design's functional constraints
source constraints/alabaster_pcg_func.sdc

# Redefine the core clock at 6.666 ns. The clock keeps its uncertainty, and every port delay that names it.
set core_period 6.666
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Bound each crossing and reset by one core period again, as the base does at its own period
set crossing_bound $core_period
# Core to bus data passes a synchronizer or is held while a synchronized flag is raised
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Bus to core data passes a synchronizer or is held while a synchronized flag is raised
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Reset assertion is asynchronous to both clocks
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports

# Give the scan ports a quarter of the core period, rounded down to 50 ps, while they carry nothing
set scan_budget 1.65
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]
set_input_delay {*}$core_clock -max $scan_budget $core_chain_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_chain_outputs
set_input_delay {*}$bus_clock -max $scan_budget $bus_chain_inputs
set_output_delay {*}$bus_clock -max $scan_budget $bus_chain_outputs
