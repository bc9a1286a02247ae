# Timing of the routed block with a choice of stream budgets

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set ::STREAM_BUDGET $::env(STREAM_BUDGET)
set_thread_count $thread_count

# Read the final layout and time its extracted wires
read_both_libraries
read_db $results/6_final.odb
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing

# Summarize the block, then the stream ports alone
set file $results/6_timing_$::STREAM_BUDGET.rpt
report_timing_summary $file
set west [get_ports {step_strobe s_axis_*}]
set east [get_ports {m_axis_*}]
set report [open $file a]
puts $report "\nstream budgets: $::STREAM_BUDGET"
foreach {edge ports} [list west $west east $east] {
    foreach scene {func_slow func_fast} {
        foreach {side check} {max setup min hold} {
            set from [find_timing_paths -from $ports -path_delay $side -scenes $scene -sort_by_slack]
            set to [find_timing_paths -to $ports -path_delay $side -scenes $scene -sort_by_slack]
            set slacks [lmap path [concat $from $to] { get_property $path slack }]
            puts $report [format "%-4s ports %-9s %-5s worst slack %7.3f" $edge $scene $check [tcl::mathfunc::min {*}$slacks]]
        }
    }
}
close $report
report_checks -path_delay max -scenes func_slow -from $west -fields {slew capacitance fanout} -digits 3 >> $file
report_checks -path_delay max -scenes func_slow -to $east -fields {slew capacitance fanout} -digits 3 >> $file
