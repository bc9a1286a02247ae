# Clock tree stage

source flow/settings.tcl
source flow/common.tcl
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the placed design with ideal clocks
read_libraries
read_db $results/3_place.odb
read_constraints $::env(FLOW_SDC)
set_layout_rc
estimate_parasitics -placement

# Build the trees of clk_core and hclk from their south pins. The fanout limit of 8 binds the leaves, and
# long hops of the two largest buffers keep the core tree shallow; -max_skew stops skew spent on data paths.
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

# Clock the SRAMs from an earlier branch, so that their input hold (close to 1 ns at the slow corner) and the
# read path both gain. The branch is the latest one that still leads by the set amount, and the SRAM's own
# buffer stands by that branch's driver, so that the long wire to the SRAM loads no other register's clock.
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival $pin }
    if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "clock tree: no clk_core arrival at $pin" }
    return $late
}
set dbu [$block getDbUnitsPerMicron]
foreach name [sram_names] {
    set inst [$block findInst $name]
    set net [[$inst findITerm A_CLK] getNet]
    set target [expr {[late_arrival $name/A_CLK] - $sram_clock_lead - $sram_clock_buffer_delay}]
    set branch ""
    for {set level 0} {$level < 8} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        set upstream [$net getFirstOutput]
        if {$upstream eq "NULL"} break
        if {[late_arrival [[$upstream getInst] getName]/[[$upstream getMTerm] getName]] < $target} break
        set branch $net
    }
    if {$branch eq ""} { error "clock tree: no branch leads $name by $sram_clock_lead ns" }
    lassign [[[$branch getFirstOutput] getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/A_CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clkbuf -net_name sram_clknet]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    $input disconnect
    $input connect $branch
    puts "clock tree: $name clocked from [$branch getName], [format %.3f [late_arrival $name/A_CLK]] ns late"
}
connect_supplies

detailed_placement
check_placement
write_db $results/4_1_tree.odb
