# AHB-Lite ports on hclk

# Time the bus ports against the bus registers
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_clock -max 5.6 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 5.6 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs
