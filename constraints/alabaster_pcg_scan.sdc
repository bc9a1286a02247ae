# Scan ports

# Chains 0 to 6 shift on clk_core, chain 7 on hclk
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set bus_chain_inputs [get_ports {scan_in[7]}]
set bus_chain_outputs [get_ports {scan_out[7]}]

# Time the chains against their own clocks. In functional mode the scan ports carry nothing and get a
# quarter of the core period, rounded down to 50 ps, as the shift budget is a quarter of the shift period.
set scan_budget [expr {$scan_shift ? 10.0 : floor($core_period / 4 * 20) / 20}]
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]
set_input_delay {*}$core_clock -max $scan_budget $core_chain_inputs
set_input_delay {*}$core_clock -min 0.0 $core_chain_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_chain_outputs
set_output_delay {*}$core_clock -min 0.0 $core_chain_outputs
set_input_delay {*}$bus_clock -max $scan_budget $bus_chain_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_chain_inputs
set_output_delay {*}$bus_clock -max $scan_budget $bus_chain_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_chain_outputs
