# Stream ports on clk_core

# Take the stream budgets of the base design, or with STREAM_BUDGET set to eco those of the ECO revision,
# which moves the output pins to the northern third of the east edge
if {![info exists ::STREAM_BUDGET]} { set ::STREAM_BUDGET base }
switch $::STREAM_BUDGET {
    base { lassign {2.9 3.3} west_budget east_budget }
    eco { lassign {3.65 4.0} west_budget east_budget }
    default { error "stream constraints: STREAM_BUDGET is base or eco, not $::STREAM_BUDGET" }
}

# Time the west ports against the core registers
set core_clock [at_mean_arrival clk_core]
set west_inputs [get_ports {step_strobe s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max $west_budget $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max $west_budget [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Time the east ports against the core registers
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_clock -max $east_budget [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max $east_budget $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs
