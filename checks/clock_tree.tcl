# Clock tree targets at each corner

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set def_file [setting CLOCK_TREE_DEF build/flow/6_final.def]
set sdc_file [setting CLOCK_TREE_SDC constraints/alabaster_pcg_func.sdc]
set self_test [setting CLOCK_TREE_SELF_TEST 0]
set corner [setting CLOCK_TREE_CORNER ""]
set corners {slow fast}

# The specification's targets; the insertion limit is 3.0 ns at four lanes and 2.7 ns at three
set skew_limit 0.6
set port_window 0.3
set wide_insertion_limit 3.0
set narrow_insertion_limit 2.7
set clocks {clk_core hclk}
set west_inputs {step_strobe s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
set west_outputs {s_axis_tready}
set east_inputs {m_axis_tready}
set east_outputs {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}

# Run each corner in a session of its own, so that no arrival mixes two corners' views
if {$corner eq ""} {
    set failed 0
    foreach corner $corners {
        puts "clock tree: $corner corner"
        set ::env(CLOCK_TREE_CORNER) $corner
        set session [open "|openroad -no_init -exit [info script] 2>@1" r]
        set verdict ""
        while {[gets $session line] >= 0} {
            if {[string match "clock tree*" $line] || [string match "  *" $line] || [string match {*ERROR*} $line]} {
                puts $line
            }
            if {[regexp "^clock tree $corner: (PASS|FAIL)" $line -> word]} { set verdict $word }
        }
        if {[catch {close $session} message] && $verdict eq ""} { puts "clock tree: $corner session ended with an error: $message" }
        if {$verdict ne "PASS"} { set failed 1 }
    }
    puts "clock tree[expr {$self_test ? { self-test} : {}}]: [expr {$failed ? {FAIL} : {PASS}}]"
    exit $failed
}

set_thread_count 4
set_cmd_units -time ns

# Read the corner's views, the layout and its parasitics
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
    slow [list $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
lassign [dict get $views $corner] stdcell_lib sram_view
foreach file [list $def_file $sdc_file $stdcell_lib] {
    if {![file exists $file]} {
        puts "clock tree $corner: no file $file"
        puts "clock tree $corner: FAIL"
        exit 1
    }
}
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $stdcell_lib
foreach master $sram_masters { read_liberty $pdk_ref/sg13g2_sram/lib/${master}_$sram_view.lib }
read_def $def_file
read_sdc $sdc_file
source $rc_script
set spef [setting CLOCK_TREE_SPEF_[string toupper $corner] [setting CLOCK_TREE_SPEF ""]]
if {$spef ne ""} {
    read_spef $spef
    puts "  parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "  parasitics estimated from placement, no SPEF given"
}

# Count the lanes by their bank SRAMs, which a generate block may hold
set block [ord::get_db_block]
set sram_names {}
set lane_srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend sram_names [$inst getName]
    if {[regexp {(^|\.)u_lane_[0-9]+\.u_bank\.u_macro$} [$inst getName]]} { incr lane_srams }
}
set insertion_limit [expr {$lane_srams >= 4 ? $wide_insertion_limit : $narrow_insertion_limit}]
puts "  $lane_srams lanes, insertion limit $insertion_limit ns, skew limit $skew_limit ns,\
stream registers within [expr {$port_window * 1000}] ps of the mean"

# Sinks of each clock: register clock pins and SRAM clock pins
proc clock_sinks {clock} {
    set registers [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
    set srams {}
    foreach pin [get_pins -quiet */A_CLK] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} { lappend srams $pin }
    }
    return [list $registers $srams]
}

# Clock pins of the registers on the stream ports' paths
proc stream_registers {clock registers} {
    set by_instance {}
    foreach pin $registers { dict set by_instance [get_full_name [get_cells -of_objects $pin]] $pin }
    set found {}
    foreach pattern [concat $::west_inputs $::east_inputs] {
        foreach port [get_ports $pattern] {
            foreach pin [get_fanout -from $port -flat -endpoints_only] {
                set name [get_full_name [get_cells -quiet -of_objects $pin]]
                if {[dict exists $by_instance $name]} { dict set found $name [dict get $by_instance $name] }
            }
        }
    }
    foreach pattern [concat $::west_outputs $::east_outputs] {
        foreach port [get_ports $pattern] {
            foreach pin [get_fanin -to $port -flat -startpoints_only] {
                set name [get_full_name [get_cells -quiet -of_objects $pin]]
                if {[dict exists $by_instance $name]} { dict set found $name [dict get $by_instance $name] }
            }
        }
    }
    return $found
}

proc arrivals {pins} {
    set found {}
    foreach pin $pins { dict set found $pin [get_property $pin arrival_max_rise] }
    return $found
}

# Insertion, skew and the stream registers' spread around the mean, against the limits
proc judge {clock registers srams streams arrivals} {
    set failures {}
    if {![llength $registers]} { return [list "$clock reaches no register"] }
    set sinks [concat $registers $srams]
    set times [lmap pin $sinks { dict get $arrivals $pin }]
    set register_times [lmap pin $registers { dict get $arrivals $pin }]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set skew [expr {$latest - $earliest}]
    set sram_text ""
    if {[llength $srams]} {
        set sram_times [lmap pin $srams { dict get $arrivals $pin }]
        set sram_text [format ", SRAMs %.3f to %.3f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts [format "  %s: %d registers, %d SRAMs; insertion %.3f ns, skew %.3f ns, mean %.3f ns%s" \
        $clock [llength $registers] [llength $srams] $latest $skew $mean $sram_text]
    if {$latest > $::insertion_limit} {
        set pin [lindex $sinks [lsearch -exact $times $latest]]
        lappend failures [format "%s insertion %.3f ns at %s is over %.1f ns" $clock $latest [get_full_name $pin] $::insertion_limit]
    }
    if {$skew > $::skew_limit} {
        lappend failures [format "%s skew %.3f ns is over %.1f ns" $clock $skew $::skew_limit]
    }
    set worst 0.0
    set outside 0
    dict for {name pin} $streams {
        set offset [expr {[dict get $arrivals $pin] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > $::port_window} {
            incr outside
            if {$outside <= 5} {
                lappend failures [format "%s stream register %s is %+.0f ps from the mean" $clock $name [expr {$offset * 1000}]]
            }
        }
    }
    if {[dict size $streams]} {
        puts [format "  %s: %d stream-port registers, worst %+d ps from the mean" $clock [dict size $streams] [expr {round($worst * 1000)}]]
    }
    if {$outside > 5} { lappend failures "$clock: [expr {$outside - 5}] more stream registers outside the window" }
    return $failures
}

# Each SRAM's read paths: the lead of the registers on its read data over its own clock pin, their setup
# slack, the delay cells in its input cones, and the registers' own spread beside the lead
proc report_srams {clock registers srams arrivals} {
    set failures {}
    set register_times [lmap pin $registers { dict get $arrivals $pin }]
    set spread [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    set leads {}
    foreach sram $srams {
        set name [get_full_name [get_cells -of_objects $sram]]
        set ends [get_fanout -from [get_pins $name/A_DOUT*] -flat -endpoints_only]
        set clock_pins {}
        set slack ""
        foreach pin $ends {
            set cell [get_cells -quiet -of_objects $pin]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin eq "" || ![dict exists $arrivals $clock_pin]} continue
            lappend clock_pins $clock_pin
            set pin_slack [get_property $pin slack_max]
            if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
        }
        if {![llength $clock_pins]} {
            lappend failures "$name: no register on its read data, so its read path is not reported"
            continue
        }
        set read_mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins { dict get $arrivals $pin }]] / [llength $clock_pins]}]
        set lead [expr {$read_mean - [dict get $arrivals $sram]}]
        lappend leads $lead
        set delay_cells 0
        foreach cell [get_fanin -to [get_pins $name/A_* -filter "direction == input"] -flat -only_cells] {
            if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} { incr delay_cells }
        }
        puts [format "  %s: clock %.3f ns, %d read registers at %.3f ns, lead %.3f ns, read-path setup slack %+.3f ns, %d delay cells on its inputs" \
            $name [dict get $arrivals $sram] [llength $clock_pins] $read_mean $lead $slack $delay_cells]
    }
    if {[llength $leads]} {
        puts [format "  %s: registers spread %.3f ns, SRAM leads %.3f to %.3f ns" $clock $spread \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    return $failures
}

# A clock-path slew limit counts only where the SDC sets one
proc clock_slew_limit {} {
    set limit ""
    foreach file [glob -nocomplain constraints/*.sdc] {
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} { set limit $value }
        }
        close $handle
    }
    return $limit
}

proc judge_slew {limit} {
    set failures {}
    set worst 0.0
    set count 0
    foreach net [sta::find_all_clk_nets] {
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            incr count
            if {$slew > $worst} { set worst $slew }
            if {$slew > $limit && [llength $failures] < 5} {
                lappend failures [format "clock-pin slew %.3f ns at %s is over %.3f ns" $slew [get_full_name $pin] $limit]
            }
        }
    }
    puts [format "  clock-pin slew: worst %.3f ns over %d pins, limit %.3f ns" $worst $count $limit]
    return $failures
}

# Judge the tree as built, or in the self-test, arrivals made up for the sinks
set sinks {}
foreach clock $clocks { dict set sinks $clock [clock_sinks $clock] }
set failures {}
if {!$lane_srams} { lappend failures "no lane SRAM found, so the lane count and the insertion limit are unknown" }
if {!$self_test} {
    foreach clock $clocks {
        set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
        if {$loads > 8} { lappend failures "no clock tree: the $clock port drives $loads pins" }
    }

    # Check that every SRAM is a sink of one of the clocks
    set clocked {}
    foreach clock $clocks {
        foreach pin [lindex [dict get $sinks $clock] 1] { lappend clocked [get_full_name [get_cells -of_objects $pin]] }
    }
    foreach name $sram_names {
        if {$name ni $clocked} { lappend failures "SRAM $name is a sink of neither $clocks" }
    }

    set_propagated_clock [all_clocks]
    foreach clock $clocks {
        lassign [dict get $sinks $clock] registers srams
        set streams [stream_registers $clock $registers]
        set times [arrivals [concat $registers $srams]]
        lappend failures {*}[judge $clock $registers $srams $streams $times]
        if {[llength $srams]} { lappend failures {*}[report_srams $clock $registers $srams $times] }
    }
    set limit [clock_slew_limit]
    if {$limit eq ""} {
        puts "  clock-pin slew not judged: the SDC sets no set_max_transition -clock_path"
    } else {
        lappend failures {*}[judge_slew $limit]
    }
} else {
    # Arrivals made up on the real sinks: even, one SRAM late, one stream register late, and the whole tree
    # just inside and just over the lanes' insertion limit
    lassign [dict get $sinks clk_core] registers srams
    set streams [stream_registers clk_core $registers]
    set stream_pin [lindex [dict values $streams] 0]
    set inside [expr {$insertion_limit - 0.05}]
    set over [expr {$insertion_limit + 0.05}]
    set cases [list even 1.2 {} 0 PASS late 1.2 [lindex $srams 0] 3.0 FAIL stream 1.2 $stream_pin 1.6 FAIL \
        deep $inside {} 0 PASS too_deep $over {} 0 FAIL]
    foreach {name base pin time expected} $cases {
        set made {}
        foreach sink [concat $registers $srams] { dict set made $sink $base }
        if {$pin ne ""} { dict set made $pin $time }
        set found [judge clk_core $registers $srams $streams $made]
        foreach failure $found { puts "  $name: $failure" }
        set verdict [expr {[llength $found] ? "FAIL" : "PASS"}]
        puts "  self-test $name: expected $expected, got $verdict"
        if {$verdict ne $expected} { lappend failures "self-test case $name gave $verdict" }
    }
}

foreach failure $failures { puts "  FAIL: $failure" }
puts "clock tree $corner: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
exit [expr {[llength $failures] ? 1 : 0}]
