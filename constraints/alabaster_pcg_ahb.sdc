# AHB-Lite ports on hclk

# Time the bus ports against the bus registers
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_clock -max 5.6 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 5.6 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Time the release of hresetn as a bus input. AHB-Lite releases it after a rising edge of hclk, and the slave
# leaves reset with the port itself, so recovery and removal at the slave's registers are checked.
set bus_reset_delay 5.6
set_input_delay {*}$bus_clock -max $bus_reset_delay [get_ports hresetn]
set_input_delay {*}$bus_clock -min 0.0 [get_ports hresetn]
