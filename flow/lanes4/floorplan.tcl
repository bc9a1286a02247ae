# Four-lane derivative floorplan

source flow/settings.tcl
source flow/common.tcl
source flow/pins.tcl
source $::env(LAYOUT_SETTINGS)
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the synthesized netlist
read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Name the unit of a cell from its path; the fourth lane sits under a generate block
proc unit_of {name} {
    regsub {^g_[a-z_0-9]+\.} $name {} name
    if {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit]} { return $unit }
    return ""
}

# Give every cell a unit: registers and macros by their paths, the unnamed gates by the nearest of them
# along the nets, breadth first. Nets of more than 40 pins (resets, enables) carry no unit.
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [unit_of [$inst getName]]
    if {$name eq ""} continue
    dict set unit $inst $name
    lappend queue $inst
}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set name [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set next [$other getInst]
            if {![dict exists $unit $next]} {
                dict set unit $next $name
                lappend queue $next
            }
        }
    }
}

# Measure the standard-cell and macro area, by unit
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "top"}]
    dict set unit_area $name [expr {([dict exists $unit_area $name] ? [dict get $unit_area $name] : 0.0) + $area}]
}

# Count the nets between each pair of units
set unit_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "top"}]
        if {$name ni $units} { lappend units $name }
    }
    foreach first $units {
        foreach second $units {
            if {$first ne $second} { dict incr unit_nets "$first $second" }
        }
    }
}
proc nets_between {firsts seconds} {
    set count 0
    foreach first $firsts {
        foreach second $seconds {
            if {[dict exists $::unit_nets "$first $second"]} { incr count [dict get $::unit_nets "$first $second"] }
        }
    }
    return $count
}

# Size the core for the utilization at an aspect ratio of 2:1, on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set spare_area [expr {($spare_groups_planned - 1) * [spare_group_area 0] + [spare_group_area $spare_bus_flops]}]
if {$placed_cell_area eq ""} {
    set routed_area [expr {$cell_area * $routed_cell_growth + $spare_area}]
    set sizing "synthesis"
} else {
    set routed_area [expr {$placed_cell_area * $placed_to_routed_growth}]
    set sizing "first placement"
}
set growth [expr {$routed_area / $cell_area}]
set core_area [expr {($routed_area + $macro_area) / $utilization}]
set core_height [snap_up [expr {sqrt($core_area * $aspect_ratio)}] $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# Find the SRAMs of each lane and of the vector unit
proc sram_size {master} {
    set macro [[ord::get_db] findMaster $master]
    list [expr {double([$macro getWidth]) / $::dbu}] [expr {double([$macro getHeight]) / $::dbu}]
}
set lane_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set vector_sram RM_IHPSG13_1P_256x64_c2_bm_bist
lassign [sram_size $lane_sram] lane_sram_width sram_height
lassign [sram_size $vector_sram] vector_sram_width
set srams [dict create]
foreach name [sram_names] {
    dict set srams $name [[[$block findInst $name] getMaster] getName]
}
set planned [dict create]
set lanes {0 1 2 3}
foreach lane $lanes {
    set path [expr {$lane < 3 ? "u_lane_$lane" : "g_lane_$lane.u_lane_$lane"}]
    dict set lane_path $lane $path
    dict set planned $path.u_bank.u_macro $lane_sram
    dict set planned $path.u_gather.u_macro $lane_sram
}
dict set planned u_vector.u_store_a.u_macro $vector_sram
dict set planned u_vector.u_store_b.u_macro $vector_sram
dict for {name master} $planned {
    if {![dict exists $srams $name]} { error "floorplan: no SRAM $name in the netlist" }
    if {[dict get $srams $name] ne $master} { error "floorplan: $name is a [dict get $srams $name], the plan has a $master" }
}
foreach name [dict keys $srams] {
    if {![dict exists $planned $name]} { error "floorplan: SRAM $name has no place in the plan" }
}

# Size the lane channels from the lane's routed cells beside its bank and from the nets that leave the lane
# on the horizontal tracks, each running half the channel's length on average. Lanes 0 and 1 share the
# north channel row, lanes 2 and 3 the south one.
set middle_units {u_reduce u_input u_sequencer}
set horizontal_tracks [expr {2.0 / $track_pitch_y * $horizontal_track_share}]
set vertical_tracks [expr {2.0 / $track_pitch_x * $vertical_track_share}]
set other_units [dict keys $unit_area]
set table {}
set lane_channel 0.0
foreach lane $lanes {
    set name u_lane_$lane
    set area [expr {[dict get $unit_area $name] * $growth}]
    set from_cells [expr {$area / ($channel_density * $lane_sram_width)}]
    set nets [nets_between $name [lsearch -all -inline -not -exact $other_units $name]]
    set from_nets [expr {$nets * 0.5 / $horizontal_tracks}]
    set height [snap_up [expr {max($from_cells, $from_nets)}] $row_height]
    set lane_channel [expr {max($lane_channel, $height)}]
    lappend table [format "channel lane %d: %9.0f um2 routed, %6.1f um from cells, %4d nets, %6.1f um from nets" \
        $lane $area $from_cells $nets $from_nets]
}

# Size the gaps from the nets that pass between the macro columns to the middle row on the vertical tracks.
# Each lane's nets to the tree, input unit and sequencer split between the two gaps beside its column, and
# the vector unit's between the vector gap and the free east column; the other units reach the lanes and the
# vector unit along the channels. A gap serves the north and the south half, so the larger half sizes it.
proc gap_width {nets} { expr {max($::gap_min, $nets / $::vertical_tracks + 2 * $::macro_halo)} }
set vector_middle [nets_between u_vector $middle_units]
set gap_nets [dict create west 0 lane 0 vector 0]
foreach {west east} {0 1 2 3} {
    set west_middle [nets_between u_lane_$west $middle_units]
    set east_middle [nets_between u_lane_$east $middle_units]
    dict set gap_nets west [expr {max([dict get $gap_nets west], $west_middle / 2)}]
    dict set gap_nets lane [expr {max([dict get $gap_nets lane], ($west_middle + $east_middle) / 2)}]
    dict set gap_nets vector [expr {max([dict get $gap_nets vector], ($east_middle + $vector_middle) / 2)}]
}
set west_gap [snap_up [expr {max($west_margin_min, [gap_width [dict get $gap_nets west]])}] $site_width]
set lane_gap [snap_up [gap_width [dict get $gap_nets lane]] $site_width]
set vector_gap [snap_up [gap_width [dict get $gap_nets vector]] $site_width]

# Widen each gap by whole sites until the halo edges of the column east of it keep clear of the TopMetal1
# straps. A halo edge inside a strap cuts it short, and a strap cut to about 2 um has room for a single
# cut in its via to the rails, under the kit's minimum cut count for the Metal5 wire beneath it.
proc clear_of_straps {x width} {
    foreach edge [list [expr {$x - $::macro_halo}] [expr {$x + $width + $::macro_halo}]] {
        set phase [expr {fmod($edge - $::core_x0 - $::tm1_offset, $::tm1_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $::tm1_pitch}] }
        if {$phase < $::tm1_width / 2 || $phase > $::tm1_pitch - $::tm1_width / 2} { return 0 }
    }
    return 1
}
while {![clear_of_straps [expr {$core_x0 + $west_gap}] $lane_sram_width]} {
    set west_gap [expr {$west_gap + $site_width}]
}
while {![clear_of_straps [expr {$core_x0 + $west_gap + $lane_sram_width + $lane_gap}] $lane_sram_width]} {
    set lane_gap [expr {$lane_gap + $site_width}]
}
while {![clear_of_straps [expr {$core_x0 + $west_gap + 2 * $lane_sram_width + $lane_gap + $vector_gap}] \
        $vector_sram_width]} {
    set vector_gap [expr {$vector_gap + $site_width}]
}
foreach gap {west lane vector} {
    lappend table [format "gap %s: %4d nets, %6.1f um" $gap [dict get $gap_nets $gap] [set ${gap}_gap]]
}

# Columns: two lane columns and the vector column, with the east column left free
foreach line $table { puts "floorplan: $line" }
set column_x [list [expr {$core_x0 + $west_gap}] [expr {$core_x0 + $west_gap + $lane_sram_width + $lane_gap}]]
set vector_x [expr {[lindex $column_x 1] + $lane_sram_width + $vector_gap}]
set east_width [expr {$core_x1 - $vector_x - $vector_sram_width}]
if {$east_width < $east_column} { error "floorplan: east column of $east_width um is under $east_column um" }

# Rows: banks against the north and south edges, gather copies across each lane channel, the middle row
# between them
set north_bank_y [snap_row [expr {$core_y1 - $sram_height}] down]
set north_gather_y [snap_row [expr {$north_bank_y - $lane_channel - $sram_height}] down]
set south_bank_y $core_y0
set south_gather_y [snap_row [expr {$south_bank_y + $sram_height + $lane_channel}] up]
set middle_band [expr {$north_gather_y - $south_gather_y - $sram_height}]
set middle_area [expr {0.0}]
foreach name $middle_units { set middle_area [expr {$middle_area + [dict get $unit_area $name] * $growth}] }
set middle_width [expr {[lindex $column_x 1] + $lane_sram_width - $core_x0}]
set middle_need [expr {$middle_area / ($channel_density * $middle_width)}]
lappend table [format "middle row: %9.0f um2 routed, %6.1f um from cells over the lane columns, %6.1f um left" \
    $middle_area $middle_need $middle_band]
if {$middle_band < $middle_band_min} { error "floorplan: $middle_band um between the lanes is too little for the reduction" }
set vector_area [expr {[dict get $unit_area u_vector] * $growth}]
lappend table [format "vector channel: %9.0f um2 routed, %6.1f um from cells beside store A, %6.1f um kept as the lane channel" \
    $vector_area [expr {$vector_area / ($channel_density * $vector_sram_width)}] $lane_channel]

# Place the lanes: north lanes face their channel from R0 above and MX below, south lanes the other way
foreach lane $lanes {
    set path [dict get $lane_path $lane]
    set x [snap_site [lindex $column_x [expr {$lane % 2}]]]
    if {$lane < 2} {
        place_sram $path.u_bank.u_macro $x $north_bank_y R0
        place_sram $path.u_gather.u_macro $x $north_gather_y MX
    } else {
        place_sram $path.u_gather.u_macro $x $south_gather_y R0
        place_sram $path.u_bank.u_macro $x $south_bank_y MX
    }
}

# Place the vector stores so that their channel lines up with the north lane channels
place_sram u_vector.u_store_a.u_macro [snap_site $vector_x] $north_bank_y R0
place_sram u_vector.u_store_b.u_macro [snap_site $vector_x] $north_gather_y MX

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fence registers into a region of their own, sized for their area after the scan swap, centred on x and
# with y as its centre, its top (below) or its foot (above)
proc fence_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    return [expr {$area * $::scan_flop_growth / $::region_density}]
}
proc fence {name insts x y width {side centre}} {
    set height [snap_up [expr {[fence_area $insts] / $width}] $::row_height]
    set x0 [snap_site [expr {$x - $width / 2}]]
    set y0 [dict get [dict create centre [expr {$y - $height / 2}] below [expr {$y - $height}] above $y] $side]
    set y0 [snap_row $y0 [expr {$side eq "above" ? "up" : "down"}]]
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round(($x0 + $width) * $::dbu)}] [expr {round(($y0 + $height) * $::dbu)}]
    dict set ::fence_boxes $name [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    lappend ::table [format "region %s: %d registers, %.1f x %.1f um at (%.1f, %.1f)" $name [llength $insts] $width $height $x0 $y0]
}
proc registers_named {pattern} {
    set insts {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} { lappend insts $inst }
    }
    if {![llength $insts]} { error "floorplan: no register matches $pattern" }
    return $insts
}
set scan_flop_growth 1.3

set lane_gap_x [expr {[lindex $column_x 0] + $lane_sram_width + $lane_gap / 2}]
# Place each lane's bus registers where its bus leaves the lane gap for the tree: the west lanes west of
# the gap's centre line and the east lanes east of it, the north lanes under the north gathers' halo and the
# south lanes over the south gathers' halo
foreach lane $lanes {
    set path [dict get $lane_path $lane]
    set x [expr {$lane_gap_x + ($lane % 2 ? 1 : -1) * $lane_gap / 2}]
    if {$lane < 2} {
        fence lane_bus_$lane [registers_named $path.lane_*] $x [expr {$north_gather_y - $macro_halo}] $lane_gap below
    } else {
        fence lane_bus_$lane [registers_named $path.lane_*] $x [expr {$south_gather_y + $sram_height + $macro_halo}] $lane_gap above
    }
}

# Place the p broadcast's registers at the middle of the four gathers, under the lane gap, in the band that
# the lane bus regions leave free, widened beyond half the gap where the band is too low for them, since
# overlapping regions leave the cells in both illegal
set band_low [expr {max([lindex [dict get $fence_boxes lane_bus_2] 3], [lindex [dict get $fence_boxes lane_bus_3] 3])}]
set band_high [expr {min([lindex [dict get $fence_boxes lane_bus_0] 1], [lindex [dict get $fence_boxes lane_bus_1] 1])}]
set broadcast_registers [registers_named u_vector.gather_*]
set broadcast_width [snap_up [expr {max($lane_gap / 2, [fence_area $broadcast_registers] / ($band_high - $band_low))}] \
    [expr {2 * $site_width}]]
fence broadcast $broadcast_registers $lane_gap_x [expr {($band_low + $band_high) / 2}] $broadcast_width

# Centre the output unit's skid buffer east of the stores, halfway between the middle and the northern third
# of the east edge, since the spare cover and the pin ECO keep the east column's northern third for port buffers
set skid_width [expr {$east_width - $macro_halo}]
fence output_skid [registers_named u_output.buffer*] [expr {$core_x1 - $skid_width / 2}] [expr {7 * $die_height / 12}] \
    $skid_width

# Place the pins on the base's edges, the south ones east of the lanes
place_block_pins $die_width $die_height [expr {[lindex $column_x 1] + $lane_sram_width + $macro_halo}] \
    [expr {$core_x1 - $macro_halo}]

# Build the rails, the TopMetal1 straps and the SRAM grid, whose Metal5 straps cross the SRAMs' Metal4 pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# Add the Metal5 straps over the cells in a second pass, each on a rail of its own net, as in the base
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name strap_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid strap_grid -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -starts_with POWER
add_pdn_stripe -grid strap_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}
pdngen

# Check the macros and supplies, then save the stage
check_macros
check_supplies floorplan
set report [open $results/2_1_floorplan.rpt w]
puts $report "standard cells: $cell_count, [format %.1f $cell_area] um2"
puts $report "macros: [dict size $srams], [format %.1f $macro_area] um2"
puts $report "spare cells planned: $spare_groups_planned groups, [format %.1f $spare_area] um2"
puts $report "routed standard cells sized from $sizing: [format %.1f $routed_area] um2, [format %.3f $growth] times synthesis"
puts $report "core: [format %.2f $core_width] x [format %.2f $core_height] um, die: [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "utilization: [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %, routed block planned at [format %.1f [expr {100 * $utilization}]] %"
puts $report "gaps: [format %.2f $west_gap], [format %.2f $lane_gap], [format %.2f $vector_gap] um, east column: [format %.2f $east_width] um, lane channels: [format %.2f $lane_channel] um, middle row: [format %.2f $middle_band] um"
puts $report "heights: 4 x [format %.1f $sram_height] SRAM + 2 x [format %.1f $lane_channel] channel + [format %.1f $middle_band] middle = [format %.1f [expr {4 * $sram_height + 2 * $lane_channel + $middle_band}]] of [format %.1f $core_height] um"
foreach line $table { puts $report $line }
dict for {name area} $unit_area { puts $report [format "unit %-12s %10.0f um2 synthesized" $name $area] }
foreach name [dict keys $planned] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%-36s %-4s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
