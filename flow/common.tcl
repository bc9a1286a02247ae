# Procedures shared by the layout stages

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

# Time both modes at both corners once the tree stands: a scene for each pair, made before the constraints
# so that the port budgets find the tree's mean arrival at every corner
proc read_modes {func_sdc shift_sdc} {
    set ::clock_tree_built 1
    set_mode func
    set_mode shift
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    read_constraints $func_sdc func
    read_constraints $shift_sdc shift
    set_mode func
}

proc read_both_libraries {} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    foreach lib [concat $::slow_libs $::fast_libs] { read_liberty $lib }
}

proc read_stage {def} {
    read_libraries
    read_def $def
}

proc set_layout_rc {} {
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
proc snap_site {x} { snap $x $::site_width }

proc snap_row {y direction} {
    set rows [expr {($y - $::core_y0) / $::row_height}]
    set rows [expr {$direction eq "down" ? floor($rows + 1e-9) : ceil($rows - 1e-9)}]
    expr {$::core_y0 + $rows * $::row_height}
}

proc place_sram {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Each macro must sit inside the core on the manufacturing grid, in its planned orientation, apart from the others
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MX}} { lappend faults "$name is turned [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "$name is off the manufacturing grid" }
        foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults { puts "macro check: $fault" }
    if {[llength $faults]} { error "macro check: [llength $faults] faults" }
    puts "macro check: [llength $macros] macros placed legally"
}

# Every supply pin must be on its supply net, and each supply net must hang together
proc check_supplies {{stage ""}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 20} { puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open} { error "supply check: $open supply pins are unconnected" }
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supply check: every supply pin is connected"
}

# Make the SDC's object queries fail on a pattern that matches nothing, so that a stale name stops the stage
proc strict_query {query args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [plain_$query {*}$options -quiet [list $pattern]]]} {
                error "constraints: $query $pattern matches nothing"
            }
        }
    }
    plain_$query {*}$args
}

proc read_constraints {sdc {mode ""}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::plain_$query
        interp alias {} ::$query {} strict_query $query
    }
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    set failed [catch {read_sdc {*}$options $sdc} message]
    foreach query $queries {
        interp alias {} ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} { error $message }
}

proc sram_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
    }
    return $names
}

# Midway clock arrival of each register and SRAM clock pin of a clock at a corner
proc clock_arrivals {clock scene} {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    foreach name [sram_names] { lappend pins [get_pins $name/A_CLK] }
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Insertion and skew of each clock over its registers and SRAMs, at each corner of the functional mode
proc report_clock_arrivals {file} {
    set report [open $file w]
    puts $report [format "%-9s %-10s %6s %7s %7s %7s %7s %7s %7s" clock scene pins min mean max skew sram_min sram_max]
    foreach clock {clk_core hclk} {
        foreach scene {func_slow func_fast} {
            set registers {}
            set srams {}
            dict for {pin time} [clock_arrivals $clock $scene] {
                if {[string match */A_CLK $pin]} { lappend srams $time } else { lappend registers $time }
            }
            if {![llength $registers]} { error "clock report: $clock reaches no register in $scene" }
            set all [concat $registers $srams]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set sram_range [expr {[llength $srams] ? [format "%7.3f %7.3f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]] : [format "%7s %7s" - -]}]
            puts $report [format "%-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f %s" $clock $scene [llength $all] \
                [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $sram_range]
        }
    }
    close $report
}

# Worst setup and hold slack of each scene, and the worst paths
proc report_timing_summary {file} {
    set report [open $file w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts $report [format "%-10s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $report
    report_checks -path_delay max -group_path_count 3 -format end -scenes {func_slow func_fast shift_slow shift_fast} >> $file
    report_checks -path_delay min -group_path_count 3 -format end -scenes {func_slow func_fast shift_slow shift_fast} >> $file
    report_checks -path_delay max -scenes func_slow -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes func_fast -fields {slew capacitance fanout} -digits 3 >> $file
}

# Buffers and inverters fed from the scan ports through buffers and inverters alone
proc case_port_buffers {} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach name {scan_mode scan_en} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst getName] in $found} continue
            lappend found [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

# Repair slew and load, then setup, then hold with the delay cells freed. The SRAM inputs get an extra margin
# through the uncertainty at their clock pins, which only the repairing session sees, since their hold at the
# slow corner is close to 1 ns.
proc repair_setup_and_hold {} {
    repair_design
    # Where the settings ask for it, keep the setup repair off the buffer trees of the ports that case analysis
    # holds, since it sizes their untimed buffers down, and repair those trees' slew afterwards
    set held {}
    if {[info exists ::case_port_slew_margin]} {
        set held [get_cells [case_port_buffers]]
        set_dont_touch $held
    }
    repair_timing -setup -setup_margin $::setup_margin
    if {[info exists ::case_port_slew_margin]} {
        unset_dont_touch $held
        repair_design -case_ports -slew_margin $::case_port_slew_margin
        puts "repair: [llength $held] buffers of the case-analysis ports kept through the setup repair"
    }
    unset_dont_use $::hold_cells
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold $::sram_hold_margin [get_pins [lmap name [sram_names] { string cat $name /A_CLK }]]
    }
    set_mode func
    repair_timing -hold -hold_margin $::hold_margin
    connect_supplies
}

# Cells of one spare group as kind, master and count, with enough tie cells that none drives more than
# spare_tie_fanout pins: every gate input and flop D tied low, every flop reset tied high
proc spare_group_cells {bus_flops} {
    set db [ord::get_db]
    set cells {}
    set low_pins 0
    set high_pins 0
    set flops 0
    foreach {kind master count} $::spare_cells {
        if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
        lappend cells $kind $master $count
        if {$kind eq "flop"} {
            incr flops $count
            continue
        }
        foreach mterm [[$db findMaster $master] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr low_pins $count }
        }
    }
    if {$bus_flops} {
        lappend cells bus_flop [lindex $::spare_cells [lsearch -exact $::spare_cells flop]+1] $bus_flops
        incr flops $bus_flops
    }
    incr low_pins $flops
    incr high_pins $flops
    lappend cells tielo $::spare_tie_low [expr {($low_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    lappend cells tiehi $::spare_tie_high [expr {($high_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    return $cells
}

proc spare_group_area {bus_flops} {
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {kind master count} [spare_group_cells $bus_flops] {
        set macro [[ord::get_db] findMaster $master]
        set area [expr {$area + $count * double([$macro getWidth]) * [$macro getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc spare_insts {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }
}

# Keep repair, buffering and resizing off the spare gates, tie cells and tie nets. The DEF between stages
# drops dont_touch, so every stage sets it again. The flops stay free until the tree builder has connected
# their clock pins; after the tree they are kept too, since repair would shrink them.
proc protect_spares {{stage placement}} {
    set cells {}
    foreach inst [spare_insts] {
        if {$stage eq "tree" || [[$inst getMaster] findMTerm CLK] eq "NULL"} { lappend cells [$inst getName] }
    }
    if {![llength $cells]} { error "spares: no spare cells in the design" }
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets spare_*]
    puts "spares: dont_touch on [llength $cells] cells and [llength [get_nets spare_*]] tie nets"
}

# List each spare cell with its group's centre, master, clock and centre
proc write_spare_list {file source} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows {}
    set centres {}
    foreach inst [spare_insts] {
        if {![regexp {^spare_(g[0-9]+)_([a-z0-9_]+)_[0-9]+$} [$inst getName] -> group kind]} {
            error "spares: [$inst getName] is not named spare_gNN_KIND_N"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[catch {dict get {flop clk_core bus_flop hclk} $kind} clock]} { set clock - }
        lappend rows [list $group [$inst getName] [[$inst getMaster] getName] $clock $x $y]
        dict lappend centres $group [list $x $y]
    }
    set out [open $file w]
    puts $out "# Spare cells of [[ord::get_db_block] getName] in $source, generated by write_spare_list in flow/common.tcl"
    puts $out [join {group group_x_um group_y_um cell master clock x_um y_um} "\t"]
    foreach row [lsort -index 1 [lsort -index 0 $rows]] {
        lassign $row group name master clock x y
        set points [dict get $centres $group]
        set gx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set gy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        puts $out [join [list $group [format %.2f $gx] [format %.2f $gy] $name $master $clock [format %.2f $x] [format %.2f $y]] "\t"]
    }
    close $out
}
