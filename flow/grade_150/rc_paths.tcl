# Endpoint slack on sign-off's extraction or on the flow's

source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_SETTINGS)
set_thread_count $thread_count

# Read the layout and the functional constraints at the slow corner
read_libraries
read_def $::env(RC_DEF)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Read sign-off's parasitics, or make the flow's from a layer RC script: extracted from the routes as the final
# stage does, or estimated from the placement as the earlier stages do
switch $::env(RC_MODE) {
    signoff { read_spef $::env(RC_SPEF) }
    extract {
        source $::env(RC_SOURCE)
        if {[info exists ::env(RC_RULES)]} { set_extraction_rules_file $::env(RC_RULES) }
        extract_parasitics -for_timing
    }
    estimate {
        source $::env(RC_SOURCE)
        estimate_parasitics -placement
    }
    default { error "rc paths: RC_MODE is signoff, extract or estimate" }
}

# Write the slack of the listed endpoints, or of the worst ones
if {[info exists ::env(RC_ENDPOINTS)]} {
    set source [open $::env(RC_ENDPOINTS)]
    set pins [lmap line [split [string trim [read $source]] \n] { lindex $line 0 }]
    close $source
} else {
    set paths [find_timing_paths -path_delay max -group_path_count $::env(RC_COUNT) -endpoint_path_count 1 -sort_by_slack]
    set pins [lmap path $paths { get_full_name [get_property $path endpoint] }]
}
set out [open $::env(RC_SLACKS) w]
foreach pin $pins {
    set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    puts $out "$pin\t[format %.4f [get_property $object slack_max]]"
}
close $out
puts "rc paths: [llength $pins] endpoints, worst [format %.3f [worst_slack -max]] ns"
