# Clock tree leaf sizing

source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_SETTINGS)
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the built trees with propagated clocks at the slow corner
read_libraries
read_db $results/4_1_built.odb
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "leaf sizing: no master $name" }
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    return $area
}

# Latest arrival at the register and SRAM clock pins behind a clock net, through buffers and clock gates
proc latest_behind {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
            set time [latest_behind [$output getNet]]
        } else {
            set time [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
        set latest [expr {max($latest, $time)}]
    }
    return $latest
}

# Earliest and latest arrival over the register and SRAM clock pins of each clock
proc clock_spread {} {
    set spread {}
    foreach clock {clk_core hclk} {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] { lappend times [get_property $pin arrival_max_rise] }
        foreach name [sram_names] {
            set pin [get_pins $name/A_CLK]
            if {$clock in [get_full_name [get_property $pin clocks]]} { lappend times [get_property $pin arrival_max_rise] }
        }
        dict set spread $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $spread
}

# Measure the core and the areas at placement and after the tree
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set stats_file [open $results/3_place.stats.json]
set stats [read $stats_file]
close $stats_file
if {![regexp {"area_um2": ([0-9.]+)} $stats -> placed_area] || ![regexp {"macro_area_um2": ([0-9.]+)} $stats -> macro_area]} {
    error "leaf sizing: no cell or macro area in $results/3_place.stats.json"
}
set tree_area [standard_cell_area]
proc utilization {area} { expr {100.0 * ($area + $::macro_area) / $::core_area} }
proc routed_utilization {area} { expr {100.0 * ($area * $::tree_to_routed_growth + $::macro_area) / $::core_area} }
puts [format "leaf sizing: utilization %.2f%% at placement, %.2f%% after the tree, %.2f%% routed by estimate" \
    [utilization $placed_area] [utilization $tree_area] [routed_utilization $tree_area]]
set spread_before [clock_spread]

# Find the leaf drivers: buffers on a clock net whose every load is a register, SRAM or clock gate clock pin
set clock_buffers 0
set leaves {}
foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    incr clock_buffers
    set net [$output getNet]
    set sinks_only 1
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && [[$iterm getMTerm] getName] ni {CLK A_CLK}} { set sinks_only 0 }
    }
    if {$sinks_only} {
        lappend leaves [list [get_property [get_nets [$net getName]] capacitance] [$inst getName] [$net getName]]
    }
}
puts "leaf sizing: $clock_buffers clock buffers, [llength $leaves] of them leaf drivers"

# Resize each leaf, lightest load first, to the smallest cell that keeps the slew on its net within the tree's
# aim and the net within the Liberty limits, and its sinks, those behind clock gates included, within
# leaf_arrival_margin of the latest sink of its clock before sizing. Stop when the routed estimate would
# leave the utilization band.
set sizes [lmap pair [lsort -real -index 1 [lmap cell $leaf_cells { list $cell [master_area $cell] }]] { lindex $pair 0 }]
set removed 0.0
set resized {}
set band_stop 0
set report [open $results/4_1_leaves.rpt w]
puts $report [format "%-40s %-14s %-14s %8s %8s" instance from to load_pf slew_ns]
foreach leaf [lsort -real -index 0 $leaves] {
    lassign $leaf load name net
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    set pins [get_pins -of_objects [get_nets $net]]
    set clock [lindex [get_full_name [get_property [lindex [get_pins -of_objects [get_nets $net] -filter "direction == input"] 0] clocks]] 0]
    if {![dict exists $spread_before $clock]} { error "leaf sizing: $name drives no pin of clk_core or hclk" }
    set latest_allowed [expr {[lindex [dict get $spread_before $clock] 1] + $leaf_arrival_margin}]
    set chosen $original
    set chosen_slew ""
    foreach size $sizes {
        if {[master_area $size] >= [master_area $original]} break
        replace_cell $name $size
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if {$slew > $leaf_max_slew || [latest_behind [$block findNet $net]] > $latest_allowed} continue
        with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -verbose -net [get_nets $net] }
        if {[string match *VIOLATED* $limits]} continue
        set chosen $size
        set chosen_slew $slew
        break
    }
    set saved [expr {[master_area $original] - [master_area $chosen]}]
    if {$saved > 0 && [routed_utilization [expr {$tree_area - $removed - $saved}]] < 100.0 * $leaf_utilization_min} {
        set chosen $original
        set band_stop 1
    }
    if {[[$inst getMaster] getName] ne $chosen} { replace_cell $name $chosen }
    if {$band_stop} break
    if {$chosen ne $original} {
        set removed [expr {$removed + $saved}]
        dict incr resized "$original $chosen"
        puts $report [format "%-40s %-14s %-14s %8.4f %8.4f" $name $original $chosen $load $chosen_slew]
    }
}
close $report

# Report the sizes, the area and the tree's spread before and after
set counts {}
foreach leaf $leaves { dict incr counts [[[$block findInst [lindex $leaf 1]] getMaster] getName] }
foreach size [lsort -dictionary [dict keys $counts]] { puts "leaf sizing: [dict get $counts $size] leaf drivers are $size" }
dict for {change count} $resized { puts "leaf sizing: $count resized from [lindex $change 0] to [lindex $change 1]" }
if {$band_stop} {
    puts [format "leaf sizing: stopped at the utilization band, %.1f%% routed by estimate" [expr {100.0 * $leaf_utilization_min}]]
}
set sized_area [standard_cell_area]
puts [format "leaf sizing: %.1f um2 removed, utilization %.2f%% after sizing, %.2f%% routed by estimate" \
    [expr {$tree_area - $sized_area}] [utilization $sized_area] [routed_utilization $sized_area]]
set spread_after [clock_spread]
foreach clock {clk_core hclk} {
    lassign [dict get $spread_before $clock] early late
    lassign [dict get $spread_after $clock] sized_early sized_late
    puts [format "leaf sizing: %s arrives %.3f to %.3f ns (skew %.3f) before sizing, %.3f to %.3f ns (skew %.3f) after" \
        $clock $early $late [expr {$late - $early}] $sized_early $sized_late [expr {$sized_late - $sized_early}]]
}

# Legalize and save the stage
detailed_placement
check_placement
write_db $results/4_1_tree.odb
