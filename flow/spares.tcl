# Spare cell stage

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the global placement
read_libraries
read_db $results/3_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Find the flops, the ungated sinks of each clock port and the cell area around every point
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
set flops {}
set bus_sinks {}
set bin 10.0
array set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
    if {![info exists used($key)]} { set used($key) 0.0 }
    set used($key) [expr {$used($key) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master findMTerm CLK] eq "NULL" || [$master getName] in $clock_gates} continue
    lappend flops [list $x $y]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] eq "hclk"} { lappend bus_sinks [list $x $y] }
}
if {![llength $flops]} { error "spares: no flops in the placement" }
if {![llength $bus_sinks]} { error "spares: no register on the ungated hclk net" }
puts "spares: [llength $flops] flops, [llength $bus_sinks] on the ungated hclk net"

# Lay out a group in rows, each cell into the shortest row, to learn its size
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set group_cells [spare_group_cells $spare_bus_flops]
set widths [lrepeat $spare_rows 0.0]
foreach {kind master count} $group_cells {
    for {set index 0} {$index < $count} {incr index} {
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset widths $row [expr {[lindex $widths $row] + [microns [[$db findMaster $master] getWidth]]}]
    }
}
set group_width [tcl::mathfunc::max {*}$widths]
set group_height [expr {$spare_rows * $row_height}]
puts "spares: a group takes [format %.1f $group_width] x [format %.1f $group_height] um"

# Keep the groups off the SRAM halos and off the ECO's part of the east column, north of two thirds of the
# die height, where the ECO revision moves the output stream pins and their buffers
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die_height [microns [[$block getDieArea] yMax]]
set blocked {}
set east_x 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    set east_x [expr {max($east_x, [microns [$box xMax]] + $macro_halo)}]
}
lappend blocked [list $east_x [expr {2 * $die_height / 3}] $core_x1 $core_y1]
# A fence region takes its own cells only, so legalization would push a group out of one
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc free_box {x0 y0 x1 y1} {
    if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} { return 0 }
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# Measure the cell density in a window twice the group's size around a point
proc density {x y} {
    set half_x $::group_width
    set half_y $::group_height
    set area 0.0
    for {set i [expr {int(($x - $half_x) / $::bin)}]} {$i <= int(($x + $half_x) / $::bin)} {incr i} {
        for {set j [expr {int(($y - $half_y) / $::bin)}]} {$j <= int(($y + $half_y) / $::bin)} {incr j} {
            if {[info exists ::used($i,$j)]} { set area [expr {$area + $::used($i,$j)}] }
        }
    }
    expr {$area / (4 * $half_x * $half_y)}
}

# Take every grid point where a group fits in free space as a candidate centre
set candidates {}
set pitch $spare_grid
for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
        if {![free_box [expr {$x - $group_width / 2 - $site_width}] [expr {$y - $group_height / 2 - $row_height}] \
                  [expr {$x + $group_width / 2 + $site_width}] [expr {$y + $group_height / 2 + $row_height}]]} continue
        set fill [density $x $y]
        if {$fill > $spare_max_density} continue
        lappend candidates [list $x $y $fill]
    }
}
puts "spares: [llength $candidates] candidate centres on a $pitch um grid"

# Link each flop to the candidates within the cover's reach
# A layout whose legalization moves flops further after the cover keeps more of the reach in hand
if {[info exists ::env(SPARE_COVER_MARGIN)] && $::env(SPARE_COVER_MARGIN) ne ""} {
    set spare_cover_margin $::env(SPARE_COVER_MARGIN)
}
set reach [expr {$spare_reach - $spare_cover_margin}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
array set at {}
set index 0
foreach candidate $candidates {
    lassign $candidate x y
    set at([expr {int(($x - $core_x0) / $pitch)}],[expr {int(($y - $core_y0) / $pitch)}]) $index
    set gain($index) 0
    set members($index) {}
    incr index
}
set span [expr {int(ceil($reach / $pitch)) + 1}]
set flop 0
foreach point $flops {
    lassign $point fx fy
    set column [expr {int(($fx - $core_x0) / $pitch)}]
    set row [expr {int(($fy - $core_y0) / $pitch)}]
    set near {}
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
        for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
            if {![info exists at($i,$j)]} continue
            set candidate $at($i,$j)
            lassign [lindex $candidates $candidate] x y
            if {abs($x - $fx) + abs($y - $fy) > $reach} continue
            lappend near $candidate
            lappend members($candidate) $flop
            incr gain($candidate)
        }
    }
    if {![llength $near]} { error "spares: no free place within $reach um of the flop at [format %.1f,%.1f $fx $fy]" }
    set covers($flop) $near
    incr flop
}

# Cover the flops greedily: take the candidate that reaches the most uncovered flops, the emptiest on a tie
set chosen {}
set left [llength $flops]
array set covered {}
while {$left > 0} {
    set best -1
    foreach candidate [array names gain] {
        if {$best < 0 || $gain($candidate) > $gain($best) ||
            ($gain($candidate) == $gain($best) && [lindex $candidates $candidate 2] < [lindex $candidates $best 2])} {
            set best $candidate
        }
    }
    lappend chosen $best
    foreach flop $members($best) {
        if {[info exists covered($flop)]} continue
        set covered($flop) 1
        incr left -1
        foreach candidate $covers($flop) { incr gain($candidate) -1 }
    }
    unset gain($best)
}

# Drop each group, the last taken first, whose flops all lie within reach of another group
foreach candidate $chosen {
    foreach flop $members($candidate) { incr cover_count($flop) }
}
foreach candidate [lreverse $chosen] {
    if {[llength [lmap flop $members($candidate) { expr {$cover_count($flop) < 2 ? 1 : [continue]} }]]} continue
    foreach flop $members($candidate) { incr cover_count($flop) -1 }
    set chosen [lsearch -all -inline -not -exact $chosen $candidate]
}
puts "spares: [llength $chosen] groups cover every flop within [format %.0f $reach] um"

# Order the groups from south-west to north-east, and give the bus flops to the group nearest the
# centre of the ungated hclk registers
set centres [lsort -real -index 0 [lsort -real -index 1 [lmap candidate $chosen { lrange [lindex $candidates $candidate] 0 1 }]]]
set bus_x [expr {[tcl::mathop::+ {*}[lmap point $bus_sinks { lindex $point 0 }]] / [llength $bus_sinks]}]
set bus_y [expr {[tcl::mathop::+ {*}[lmap point $bus_sinks { lindex $point 1 }]] / [llength $bus_sinks]}]
set bus_group 0
set nearest Inf
set group 0
foreach centre $centres {
    lassign $centre x y
    if {abs($x - $bus_x) + abs($y - $bus_y) < $nearest} {
        set nearest [expr {abs($x - $bus_x) + abs($y - $bus_y)}]
        set bus_group $group
    }
    incr group
}
puts "spares: group [format g%02d $bus_group] takes the hclk flops, [format %.0f $nearest] um from the centre of the hclk registers"

# Place each group's cells in rows around its centre, on the sites, and tie them off
set scan_enable [[$block findBTerm scan_en] getNet]
set clocks [dict create clk_core [[$block findBTerm clk_core] getNet] hclk [[$block findBTerm hclk] getNet]]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [expr {round(([microns [lindex [$row getOrigin] 1]] - $core_y0) / $row_height)}] [$row getOrient]
}
set group 0
set inserted 0
foreach centre $centres {
    lassign $centre x y
    set prefix spare_[format g%02d $group]
    set cells [spare_group_cells [expr {$group == $bus_group ? $spare_bus_flops : 0}]]

    # Make the cells and their tie nets
    set insts {}
    set low_pins {}
    set high_pins {}
    set ties {}
    foreach {kind master count} $cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
            lappend insts $inst
            switch -glob $kind {
                tie* { lappend ties $kind $inst }
                *flop {
                    lappend low_pins [$inst findITerm D]
                    lappend high_pins [$inst findITerm RESET_B]
                    [$inst findITerm CLK] connect [dict get $clocks [expr {$kind eq "flop" ? "clk_core" : "hclk"}]]
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { lappend low_pins $iterm }
                    }
                }
            }
        }
    }
    set low_ties [lmap {kind inst} $ties { expr {$kind eq "tielo" ? $inst : [continue]} }]
    set high_ties [lmap {kind inst} $ties { expr {$kind eq "tiehi" ? $inst : [continue]} }]
    foreach {pins tie_cells pin level} [list $low_pins $low_ties L_LO low $high_pins $high_ties L_HI high] {
        set count [llength $tie_cells]
        for {set index 0} {$index < $count} {incr index} {
            set net [odb::dbNet_create $block ${prefix}_${level}_$index]
            [[lindex $tie_cells $index] findITerm $pin] connect $net
            set first [expr {$index * [llength $pins] / $count}]
            set last [expr {($index + 1) * [llength $pins] / $count - 1}]
            foreach iterm [lrange $pins $first $last] { $iterm connect $net }
        }
    }

    # Fill the rows from the west, each cell into the shortest row
    set row_y0 [snap_row [expr {$y - $group_height / 2}] down]
    set x0 [expr {$core_x0 + round(($x - $group_width / 2 - $core_x0) / $site_width) * $site_width}]
    set widths [lrepeat $spare_rows 0.0]
    foreach inst $insts {
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        set row_y [expr {$row_y0 + $row * $row_height}]
        set key [expr {round(($row_y - $core_y0) / $row_height)}]
        if {![dict exists $row_orients $key]} { error "spares: no row at y $row_y for $prefix" }
        $inst setOrient [dict get $row_orients $key]
        $inst setLocation [expr {round(($x0 + [lindex $widths $row]) * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        lset widths $row [expr {[lindex $widths $row] + [microns [[$inst getMaster] getWidth]]}]
        incr inserted
    }
    incr group
}
connect_supplies
puts "spares: inserted $inserted cells in [llength $centres] groups, [format %.1f [expr {[llength $centres] * [spare_group_area 0] + [spare_group_area $spare_bus_flops] - [spare_group_area 0]}]] um2"

# Keep the spare gates and ties through the stitch and repair stages
protect_spares
write_spare_list $results/3_1_spares.txt 3_1_spares.def
write_db $results/3_1_spares.odb
write_def $results/3_1_spares.def
