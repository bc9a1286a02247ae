# Procedures shared by the layout stages

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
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

proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::plain_$query
        interp alias {} ::$query {} strict_query $query
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        interp alias {} ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} { error $message }
}
