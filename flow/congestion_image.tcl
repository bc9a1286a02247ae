# Picture of the congestion at global route

source flow/settings.tcl
set results $::env(FLOW_DIR)

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $results/5_1_global.def

# Route the placed design again on the flow's tracks and layers, since the DEF carries no route guides
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers
global_route -allow_congestion

# Show the routing congestion heat map over the SRAMs and cells, with the nets hidden
gui::set_heatmap Routing ShowLegend 1
save_image -width 1000 -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} \
    -display_option {{Heat Maps/Routing Congestion} true} $results/5_1_congestion.png
