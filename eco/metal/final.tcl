# Metal revision: checks, views and the patch's timing

source flow/settings.tcl
source flow/common.tcl
source eco/metal/settings.tcl
source eco/eco_procs.tcl
set results $::env(METAL_DIR)
set_thread_count $::env(THREADS)

# Read the spliced layout in both modes at both corners
read_both_libraries
read_def $results/6_3_splice.def
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc
set_extraction_rules_file $rcx_rules
set block [ord::get_db_block]

set list [open $results/6_1_patch.nets]
set patch_nets [split [string trim [read $list]] "\n"]
close $list
set list [open $results/6_1_patch.cells]
set patch_cells [split [string trim [read $list]] "\n"]
close $list

# Check the routes, antennas, placement and supplies
detailed_route -check_only -output_drc $results/6_final.drc.rpt
set markers [regexp -all -line {^violation type} [read [set drc [open $results/6_final.drc.rpt]]]]
close $drc
set antennas [check_antennas -report_file $results/6_final.antenna.rpt]
set wiring [check_wiring]
check_placement
check_macros
check_supplies

# Write the views, and the spare list with the patch's spares marked as used
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_spare_list $results/6_final.spares.txt 6_final.def
set use {}
foreach cell $patch_cells { dict set use $cell used }
add_spare_use $results/6_final.spares.txt "the use column marks the spares that the metal revision's patch takes" $use free

# Report timing and clocks on the final extraction, and the patch's own paths at both corners
extract_parasitics -for_timing
report_timing_summary $results/6_final.rpt
report_clock_arrivals $results/6_final.clock.rpt
set patch_outputs {}
foreach cell $patch_cells {
    if {![string match spare_* $cell]} { continue }
    foreach iterm [[$block findInst $cell] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend patch_outputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set patch_outputs [get_pins $patch_outputs]
set report [open $results/6_final.patch.rpt w]
puts $report "Paths through the patch's spare cells on the router's extraction"
foreach scene {func_slow func_fast} {
    puts $report [format "%-10s setup %7.3f ns  hold %7.3f ns" $scene \
        [get_property [find_timing_paths -path_delay max -through $patch_outputs -scenes $scene] slack] \
        [get_property [find_timing_paths -path_delay min -through $patch_outputs -scenes $scene] slack]]
}
close $report
foreach scene {func_slow func_fast} {
    report_checks -path_delay max -through $patch_outputs -scenes $scene -group_path_count 5 -format end \
        >> $results/6_final.patch.rpt
    report_checks -path_delay min -through $patch_outputs -scenes $scene -group_path_count 5 -format end \
        >> $results/6_final.patch.rpt
}
report_checks -path_delay max -through $patch_outputs -scenes func_slow -fields {slew capacitance fanout} -digits 3 \
    >> $results/6_final.patch.rpt

# Count the patch against the base revision
set kinds {}
foreach cell $patch_cells {
    if {[regexp {^spare_g[0-9]+_([a-z0-9_]+)_[0-9]+$} $cell -> kind]} { dict incr kinds $kind }
}
set report [open $results/6_final.summary w]
set used_spares [lmap cell $patch_cells { expr {[string match spare_* $cell] ? $cell : [continue]} }]
puts $report "used spares: [llength $used_spares] ([join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }])"
puts $report "cells whose pins changed: [llength $patch_cells]"
puts $report "nets routed again: [llength $patch_nets]"
puts $report "router markers: $markers"
puts $report "antenna violations: $antennas"
puts $report "wiring faults: $wiring"
close $report
if {$markers || $antennas || $wiring} { error "metal: $markers router markers, $antennas antenna violations, $wiring wiring faults" }
