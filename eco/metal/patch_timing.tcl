# Patch timing on sign-off's parasitics

source flow/settings.tcl
source flow/common.tcl
set def_file $::env(PATCH_DEF)
set cells_file $::env(PATCH_CELLS)
set spef_dir $::env(PATCH_SPEF_DIR)
set report_file $::env(PATCH_REPORT)
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Time each corner in a session of its own, so that no path mixes two corners' views
if {![info exists ::env(PATCH_CORNER)]} {
    set failed 0
    file delete $report_file
    foreach corner {slow fast} {
        set ::env(PATCH_CORNER) $corner
        set session [open "|[info nameofexecutable] -exit [info script] 2>@1" r]
        set verdict ""
        while {[gets $session line] >= 0} {
            if {[string match "patch timing*" $line] || [string match {*ERROR*} $line]} { puts $line }
            if {[regexp "^patch timing $corner: (PASS|FAIL)" $line -> word]} { set verdict $word }
        }
        if {[catch {close $session} message] && $verdict eq ""} { puts "patch timing: $corner session failed: $message" }
        if {$verdict ne "PASS"} { set failed 1 }
    }
    puts "patch timing: [expr {$failed ? {FAIL} : {PASS}}]"
    exit $failed
}

# Read the corner's views, the layout and sign-off's parasitics
set corner $::env(PATCH_CORNER)
set spef $spef_dir/[dict get $spef_names $corner].spef
foreach file [list $def_file $cells_file $spef] {
    if {![file exists $file]} {
        puts "patch timing $corner: no file $file"
        puts "patch timing $corner: FAIL"
        exit 1
    }
}
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $spef
set block [ord::get_db_block]

# Output pins of the patch's spare cells
set list [open $cells_file]
set outputs {}
foreach cell [split [string trim [read $list]] "\n"] {
    if {![string match spare_* $cell]} { continue }
    foreach iterm [[$block findInst $cell] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
close $list
if {![llength $outputs]} {
    puts "patch timing $corner: no patch cell drives a net"
    puts "patch timing $corner: FAIL"
    exit 1
}
set outputs [get_pins $outputs]

# Worst setup and hold through the patch, of the block, and of the base's worst paths
set setup [get_property [find_timing_paths -path_delay max -through $outputs] slack]
set hold [get_property [find_timing_paths -path_delay min -through $outputs] slack]
set report [open $report_file a]
puts $report "Corner $corner, parasitics $spef"
puts $report [format "  patch  setup %7.3f ns  hold %7.3f ns" $setup $hold]
puts $report [format "  block  setup %7.3f ns  hold %7.3f ns" [worst_slack -max] [worst_slack -min]]
set from [get_pins -quiet u_regs.host_write_data*/CLK]
set to [get_pins -quiet u_lane_2.gather_write_data*/D]
if {[llength $from] && [llength $to]} {
    puts $report [format "  u_regs.host_write_data to u_lane_2.gather_write_data  setup %7.3f ns" \
        [get_property [find_timing_paths -path_delay max -from $from -to $to] slack]]
}
close $report
report_checks -path_delay max -through $outputs -group_path_count 3 -format end >> $report_file
report_checks -path_delay min -through $outputs -group_path_count 3 -format end >> $report_file
report_checks -path_delay max -through $outputs -fields {slew capacitance fanout} -digits 3 >> $report_file
puts "patch timing $corner: patch setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
puts "patch timing $corner: [expr {$setup >= 0 && $hold >= 0 ? {PASS} : {FAIL}}]"
