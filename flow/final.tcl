# Final stage: extraction, routed timing repair and the final views

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the routed design in both modes at both corners
read_both_libraries
read_db $results/5_2_route.odb
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc
set_extraction_rules_file $rcx_rules
protect_spares tree

# Time the extracted wires
extract_parasitics -for_timing
report_timing_summary $results/6_before.rpt

# Repair what the extracted wires miss, rerouting each round, with the SRAM hold margin as before
unset_dont_use $hold_cells
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_margin [get_pins [lmap name [sram_names] { string cat $name /A_CLK }]]
}
set_mode func
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer]
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold 0 [get_pins [lmap name [sram_names] { string cat $name /A_CLK }]]
}
set_mode func
connect_supplies

# Check the routes, placement and supplies
detailed_route -check_only -output_drc $results/6_final.drc.rpt
set markers [regexp -all -line {^violation type} [read [set drc [open $results/6_final.drc.rpt]]]]
close $drc
set antennas [check_antennas -report_file $results/6_final.antenna.rpt]
set wiring [check_wiring]
check_placement
check_macros
check_supplies

# Write the views before the final extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_spare_list $results/6_final.spares.txt 6_final.def

# Report timing, clocks and area on the final extraction
extract_parasitics -for_timing
report_timing_summary $results/6_final.rpt
report_clock_arrivals $results/6_final.clock.rpt

# Count the cells, fill aside, and the utilization of standard cells and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getName] ni $fill_cells} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $results/6_final.summary w]
puts $report "standard cells: $cells, [format %.1f $cell_area] um2"
puts $report "macros: [format %.1f $macro_area] um2"
puts $report "utilization: [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] %"
puts $report "router markers: $markers"
puts $report "antenna violations: $antennas"
puts $report "wiring faults: $wiring"
close $report
if {$markers || $antennas || $wiring} { error "final: $markers router markers, $antennas antenna violations, $wiring wiring faults" }
