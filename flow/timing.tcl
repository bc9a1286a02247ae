# Placement-level timing report, one mode a run

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set mode $::env(TIMING_MODE)
set_thread_count $thread_count

# Read the placed design with ideal clocks and the mode's constraints
read_libraries
read_db $results/3_place.odb
read_constraints $::env(TIMING_SDC)
set_layout_rc
estimate_parasitics -placement

# Summarize slack and the worst paths of each group
set file $results/3_timing_$mode.rpt
set report [open $file w]
puts $report "mode $mode, slow corner, ideal clocks, placement parasitics"
foreach {side check} {max setup min hold} {
    puts $report [format "%s wns %.3f tns %.3f" $check [worst_slack -$side] [total_negative_slack -$side]]
}
foreach {side check} {max setup min hold} {
    puts $report "\nworst $check paths: slack, startpoint, endpoint"
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
        puts $report [format "%8.3f  %-50s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Count the endpoints that no constraint reaches. check_setup also lists endpoints that only a
# set_max_delay from an asynchronous port times, so keep those that have a timed path.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set loose {}
foreach name [lmap line [split $setup_check "\n"] { string trim $line }] {
    if {$name eq "" || [string match Warning* $name]} continue
    set pin [sta::find_pin $name]
    set endpoint [expr {$pin ne "NULL" ? $pin : [get_ports -quiet $name]}]
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e6} { lappend loose $name }
}
puts $report "\nunconstrained endpoints: [llength $loose]"
foreach name $loose { puts $report "  $name" }
close $report
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $file
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $file
puts "timing: mode $mode setup wns [format %.3f [worst_slack -max]] hold wns [format %.3f [worst_slack -min]]"
if {[llength $loose]} { error "timing: [llength $loose] unconstrained endpoints in mode $mode" }
