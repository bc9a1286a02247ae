# Clock tree stage

source flow/settings.tcl
source flow/common.tcl
# Read a derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the placed design with ideal clocks
read_libraries
read_db $results/3_place.odb
read_constraints $::env(FLOW_SDC)
set_layout_rc
protect_spares
estimate_parasitics -placement

# Build the trees of clk_core and hclk from their south pins, with the SRAMs on the register tree. The
# fanout limit of 8 binds the leaves, and long hops of the two largest buffers keep the core tree shallow.
# -max_skew stops skew spent on data paths and leaves part of the 0.6 ns for the routed wires.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew -buf_list $cts_buffers -root_buf $cts_root_buffer
report_cts -out_file $results/4_1_tree.cts.rpt

# Give a tree to every clock port or clock gate that still drives its registers bare, as the builder can
# leave a clock of a few registers without one
set block [ord::get_db_block]
set bare {}
foreach net [$block getNets] {
    set source [lindex [$net getBTerms] 0]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[[$iterm getMTerm] getName] eq "GCLK"} { set source $iterm }
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            incr sinks
        }
    }
    if {$source ne "" && $sinks > 1} { lappend bare [$net getName] }
}
foreach name $bare {
    puts "clock tree: buffering [llength [get_pins -of_objects [get_nets $name]]] pins of bare clock net $name"
    insert_buffer -buffer_cell $clock_buffer -net $name -buffer_name clkbuf_small -net_name clknet_small
}

connect_supplies

detailed_placement
check_placement
write_db $results/4_1_tree.odb
