# Setup path classes of a routed layout

source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_SETTINGS)
set def $::env(CLASS_DEF)
set spef $::env(CLASS_SPEF)
set report_file $::env(CLASS_REPORT)
set slack_limit $::env(CLASS_SLACK)
set_thread_count $thread_count

# Read the layout with sign-off's extraction at the slow corner, and time the functional mode as sign-off does
read_libraries
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Unit of a pin: the first level of the hierarchy, or the port
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} { return port }
    set first [lindex [split $name .] 0]
    if {![string match u_* $first]} { return top }
    regsub {^u_lane_[0-9]+$} $first u_lane first
    return $first
}

# Clock pin of the register that a path pin belongs to, if it is one
proc clock_pin {name} {
    get_pins -quiet [string map {[ \\[ ] \\]} [file dirname $name]]/CLK
}

# Cause of one path. A path from an SRAM is a read path; a capture clock more than 0.15 ns early is the
# clock's; a stage whose output slews over 0.5 ns is a weak driver on a long wire, or on a heavy fanout where
# it drives more than four pins; twenty stages or more are logic depth.
proc path_cause {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set stages 0
    set wire 0.0
    set slow ""
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {$previous ne ""} {
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + [get_property $point arrival] - [get_property $previous arrival]}]
            } else {
                incr stages
                if {[get_property $pin slew_max] > 0.5} {
                    set net [get_nets -quiet -of_objects $pin]
                    set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
                    if {$slow ne "fanout"} { set slow [expr {$loads > 4 ? "fanout" : "wire"}] }
                }
            }
        }
        set previous $point
    }
    set skew 0.0
    set launch [clock_pin $start]
    set capture [clock_pin $end]
    if {$launch ne "" && $capture ne ""} {
        set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    }
    set figures [list $stages $wire $skew]
    if {[string match *u_macro/* $start]} { return [list sram_read {*}$figures] }
    if {$skew < -0.15} { return [list clock {*}$figures] }
    if {$slow ne ""} { return [list $slow {*}$figures] }
    if {$stages >= 20} { return [list depth {*}$figures] }
    return [list logic {*}$figures]
}

# Class every endpoint under the slack limit by start unit, end unit and cause
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit \
    -sort_by_slack]
set classes {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    lassign [path_cause $path] cause stages wire skew
    set key [list [unit_of $start] [unit_of $end] $cause]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack [get_full_name $start] [get_full_name $end] $stages [format %.3f $wire] \
            [format %.3f $skew]]
    }
    dict set classes $key [lreplace [dict get $classes $key] 0 0 [expr {[lindex [dict get $classes $key] 0] + 1}]]
}

set report [open $report_file w]
puts $report "# setup endpoints of $def under [format %.3f $slack_limit] ns at the slow corner, with $spef"
puts $report "# worst [format %.3f [worst_slack -max]] ns, [llength $paths] endpoints in [dict size $classes] classes"
puts $report [join {start_unit end_unit cause endpoints worst_ns stages wire_ns skew_ns worst_start worst_end} \t]
set rows {}
dict for {key value} $classes {
    lassign $value count worst start end stages wire skew
    lappend rows [list {*}$key $count [format %.3f $worst] $stages $wire $skew $start $end]
}
foreach row [lsort -real -index 4 $rows] { puts $report [join $row \t] }
close $report
puts "path classes: [llength $paths] endpoints under $slack_limit ns in [dict size $classes] classes, in $report_file"
