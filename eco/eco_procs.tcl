# Procedures of the ECO stage

# Master, place and orientation of every cell but fill, by name
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $state
}

# Cells added, moved or resized since a cell_state
proc changed_cells {base} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {![dict exists $base $name] ||
            [dict get $base $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Take out the fill under and beside each cell, so that the legalizer finds room for it close by
proc clear_fill_around {insts margin} {
    set block [ord::get_db_block]
    set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set left [tcl::mathfunc::min {*}[lmap area $boxes { lindex $area 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap area $boxes { lindex $area 1 }]]
    set right [tcl::mathfunc::max {*}[lmap area $boxes { lindex $area 2 }]]
    set top [tcl::mathfunc::max {*}[lmap area $boxes { lindex $area 3 }]]
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Legalize the given cells with every other placed cell locked where it stands
proc legalize_only {insts} {
    set moving {}
    foreach inst $insts { dict set moving [$inst getName] 1 }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "eco: legalized [dict size $moving] cells around [llength $held] locked ones"
}

# Worst setup and hold slack of each stream port at both corners, with its pin and the register at the far
# end of its worst setup path, whose clock arrives that far from the mean
proc report_stream_ports {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set means {}
    set arrivals {}
    foreach scene {func_slow func_fast} {
        dict set means $scene [mean_clock_arrival clk_core $scene]
        dict set arrivals $scene [clock_arrivals clk_core $scene]
    }
    set report [open $file w]
    puts $report [format "mean clock arrival: slow %.3f ns, fast %.3f ns" [dict get $means func_slow] [dict get $means func_fast]]
    puts $report [format "%-18s %-4s %8s %11s %11s %10s %10s %8s  %s" \
        port edge pin_y setup_slow setup_fast hold_slow hold_fast offset register]
    set worst {}
    foreach port [get_ports {step_strobe s_axis_* m_axis_*}] {
        set name [get_full_name $port]
        set edge [expr {[string match m_axis* $name] ? "east" : "west"}]
        set input [expr {[get_property $port direction] eq "input"}]
        set side [expr {$input ? "-from" : "-to"}]
        set box [[$block findBTerm $name] getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set slacks {}
        foreach check {setup hold} delay {max min} {
            foreach scene {func_slow func_fast} {
                set path [lindex [find_timing_paths $side $port -path_delay $delay -scenes $scene] 0]
                set slack [expr {$path eq "" ? "inf" : [get_property $path slack]}]
                lappend slacks $slack
                set key [list $edge $check $scene]
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
                if {$check eq "setup" && $scene eq "func_slow"} { set register_path $path }
            }
        }
        set register [get_property $register_path [expr {$input ? "endpoint" : "startpoint"}]]
        set clock_pin [get_full_name [get_pins -of_objects [get_cells -of_objects $register] -filter "name == CLK"]]
        set offset [expr {[dict get $arrivals func_slow $clock_pin] - [dict get $means func_slow]}]
        puts $report [format "%-18s %-4s %8.2f %11.3f %11.3f %10.3f %10.3f %8.3f  %s" $name $edge $pin_y {*}$slacks \
            $offset [get_full_name [get_cells -of_objects $register]]]
    }
    puts $report ""
    dict for {key slack} $worst {
        puts $report [format "%-4s ports %-9s %-5s worst slack %7.3f" [lindex $key 0] [lindex $key 2] [lindex $key 1] $slack]
    }
    close $report
}

# Nets and cells of the clock trees, from the clock ports down to the register and SRAM clock pins
proc clock_network {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL"} { lappend queue [$bterm getNet] }
        }
    }
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set outputs [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }]
            set output_names [lmap out $outputs { [$out getMTerm] getName }]
            # A register's clock pin ends the tree, a clock gate's passes it on
            if {[[$iterm getMTerm] getName] eq "CLK" && "GCLK" ni $output_names} continue
            dict set found $inst 1
            foreach out $outputs {
                if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    puts "eco: [dict size $found] clock nets and cells held"
    return [dict keys $found]
}

# Drop the wires of every net on the given cells and pins, close the incremental session and route
proc route_changes {insts pins} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
        }
    }
    foreach pin $pins { dict set touched [[$block findBTerm $pin] getNet] 1 }
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::bottom_signal_layer -top_routing_layer $::top_signal_layer -verbose 1
}

# Add a use column to a spare list that write_spare_list wrote: each cell takes its value from the dict,
# or the default where the dict has none, and a cell with neither stops the stage. Returns the used count.
proc add_spare_use {file note use {default ""}} {
    set source [open $file]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    set out [open $file w]
    set used 0
    foreach line $lines {
        if {[string match "#*" $line]} {
            puts $out "$line; $note"
        } elseif {[string match "group\t*" $line]} {
            puts $out "$line\tuse"
        } else {
            set cell [lindex [split $line "\t"] 3]
            if {[dict exists $use $cell]} {
                set value [dict get $use $cell]
            } elseif {$default ne ""} {
                set value $default
            } else {
                close $out
                error "spares: $cell has no use in $file"
            }
            if {$value eq "used"} { incr used }
            puts $out "$line\t$value"
        }
    }
    close $out
    return $used
}

# Carry the use column of the start's spare list into a freshly written one, so that spares that an earlier
# metal change took stay marked as used
proc carry_spare_use {file start_list} {
    if {![file exists $start_list]} { error "eco: no spare list $start_list of the start" }
    set source [open $start_list]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    set header [lsearch -inline -glob $lines "group\t*"]
    if {[lindex [split $header "\t"] end] ne "use"} { return 0 }
    set use {}
    foreach line $lines {
        if {[string match "#*" $line] || $line eq $header} { continue }
        set fields [split $line "\t"]
        dict set use [lindex $fields 3] [lindex $fields end]
    }
    add_spare_use $file "the use column is carried from the start's list" $use
}
