# Stream ports on clk_core

# Time the west ports against the core registers
set core_clock [at_mean_arrival clk_core]
set west_inputs [get_ports {step_strobe s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 2.9 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Time the east ports against the core registers
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_clock -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 3.3 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs
