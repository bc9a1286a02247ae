# Placement-level timing report, one mode a run

source flow/settings.tcl
source flow/common.tcl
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

# Count the endpoints that no constraint reaches
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
puts $report "\n$setup_check"
close $report
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $file
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $file
puts "timing: mode $mode setup wns [format %.3f [worst_slack -max]] hold wns [format %.3f [worst_slack -min]]"
if {[regexp -nocase {unconstrained} $setup_check]} { error "timing: unconstrained endpoints in mode $mode" }
