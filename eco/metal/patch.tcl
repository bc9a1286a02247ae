# Metal-only patch: the UNCONVERGED status bit

source flow/settings.tcl
source flow/common.tcl
source eco/metal/settings.tcl
set results $::env(METAL_DIR)
set_thread_count $::env(THREADS)

read_both_libraries
read_db $results/base/6_final.odb
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name in the base" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no cell $name in the base" }
    return $inst
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_loads {net} {
    expr {[llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]] \
        + [llength [$net getBTerms]]}
}

# List a signal's root net and every copy of it behind buffers
proc net_copies {root} {
    set copies [list $root]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend copies [$output getNet] }
        }
    }
    return $copies
}

# Choose the copy of a signal nearest to a cell whose net has room for one more load
proc choose_tap {signal root cell} {
    set place [inst_centre [find_inst $cell]]
    set best ""
    set best_distance 1e9
    set copies [net_copies [find_net $root]]
    foreach net $copies {
        if {[net_loads $net] > $::fanout_limit - 1} { continue }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { continue }
        set reach [distance $place [inst_centre [$driver getInst]]]
        if {$reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    if {$best eq ""} { error "patch: no copy of $signal ($root, [llength $copies] nets) has room for a load" }
    if {$best_distance > $::patch_reach} {
        error "patch: $signal is [format %.1f $best_distance] um from $cell, beyond $::patch_reach um without a buffer"
    }
    puts [format "patch: tap %-22s %-28s %d loads, %d copies, %6.1f um from %s" $signal [$best getName] \
        [net_loads $best] [llength $copies] $best_distance $cell]
    return $best
}

# Check every patch cell is a free spare of the base and its group
set used_cells [lsort -unique [lmap {cell pin net} $patch_pins { set cell }]]
foreach cell $used_cells {
    if {![string match spare_* $cell]} { continue }
    set inst [find_inst $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *flop* $cell]} {
            error "patch: spare $cell drives [[$iterm getNet] getName] already"
        }
    }
}

# Resolve the taps
set taps {}
foreach {signal root cell} $patch_taps {
    dict set taps $signal [choose_tap $signal $root $cell]
}

# Every net whose pins change: taps, the nets that the moved pins leave, and the new nets
set touched {}
foreach {cell pin net} $patch_pins {
    set iterm [[find_inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $cell has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
}
foreach net [dict values $taps] { dict set touched [$net getName] 1 }

# Free the spare cells and tie nets of the patch from dont_touch
foreach cell $used_cells {
    [find_inst $cell] setDoNotTouch 0
}
foreach name [dict keys $touched] {
    [find_net $name] setDoNotTouch 0
}

# Reconnect the pins
set new_nets {}
foreach {cell pin name} $patch_pins {
    set iterm [[find_inst $cell] findITerm $pin]
    if {[string index $name 0] eq "@"} {
        set key [string range $name 1 end]
        if {![dict exists $taps $key]} { error "patch: no tap $key" }
        set net [dict get $taps $key]
    } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            lappend new_nets $name
        }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    dict set touched [$net getName] 1
    puts "patch: $cell/$pin -> [$net getName]"
}

# Check fanout, slew and load of the touched nets on the placement's estimate
estimate_parasitics -placement
set touched_names [lsort [dict keys $touched]]
set checks [open $results/6_1_patch.checks.rpt w]
set misses 0
foreach name $touched_names {
    set net [find_net $name]
    set loads [net_loads $net]
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "patch: net $name has no driver" }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slew [format %.3f [get_property $pin slew_max]]
    puts $checks [format "%-26s loads %d driver %-34s slew %s ns" $name $loads [get_full_name $pin] $slew]
    if {$loads > $fanout_limit} {
        puts $checks "  fanout $loads over the limit of $fanout_limit"
        incr misses
    }
}
set touched_pins {}
foreach name $touched_names {
    foreach iterm [[find_net $name] getITerms] {
        dict set touched_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $name
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_1_patch.violators.rpt
set violators [open $results/6_1_patch.violators.rpt]
while {[gets $violators line] >= 0} {
    set pin [lindex [split [string trim $line]] 0]
    if {[dict exists $touched_pins $pin]} {
        puts $checks "  miss on [dict get $touched_pins $pin]: [string trim $line]"
        incr misses
    }
}
close $violators
close $checks
if {$misses} { error "patch: $misses fanout, slew or load misses on touched nets, see 6_1_patch.checks.rpt" }

# Drop the wires of every touched net, and write the patched layout with the list of nets to route
foreach name $touched_names {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $results/6_1_patch.def
set list [open $results/6_1_patch.nets w]
puts $list [join $touched_names "\n"]
close $list
set list [open $results/6_1_patch.cells w]
puts $list [join $used_cells "\n"]
close $list
puts "patch: [llength $used_cells] cells, [llength $new_nets] new nets, [llength $touched_names] nets to route"
