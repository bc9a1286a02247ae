# Floorplan stage

source flow/settings.tcl
source flow/common.tcl
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the synthesized netlist
read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the standard-cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Size the core for the utilization at an aspect ratio of 2:1, on whole rows and sites, with room for the spares
foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set spare_area [expr {($spare_groups_planned - 1) * [spare_group_area 0] + [spare_group_area $spare_bus_flops]}]
set core_area [expr {($cell_area * $routed_cell_growth + $spare_area + $macro_area) / $utilization}]
set core_height [snap_up [expr {sqrt($core_area * $aspect_ratio)}] $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
# Keep the core that the same sizing gave the netlist at the RTL freeze, so that a later change of the logic
# leaves the outline and the pins where the top level has them
lassign $core_frozen core_width core_height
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

# Find the SRAMs by master and by path
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { dict set srams [$inst getName] [[$inst getMaster] getName] }
}
proc sram_size {master} {
    set macro [[ord::get_db] findMaster $master]
    list [expr {double([$macro getWidth]) / $::dbu}] [expr {double([$macro getHeight]) / $::dbu}]
}
set lane_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set vector_sram RM_IHPSG13_1P_256x64_c2_bm_bist
lassign [sram_size $lane_sram] lane_sram_width sram_height
lassign [sram_size $vector_sram] vector_sram_width
set lanes {}
for {set lane 0} {[dict exists $srams u_lane_$lane.u_bank.u_macro]} {incr lane} { lappend lanes $lane }
set planned {}
foreach lane $lanes {
    dict set planned u_lane_$lane.u_bank.u_macro $lane_sram
    dict set planned u_lane_$lane.u_gather.u_macro $lane_sram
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

# Columns: two lane columns and the vector column, with the east column left free
set column_x [list [expr {$core_x0 + $west_gap}] [expr {$core_x0 + $west_gap + $lane_sram_width + $lane_gap}]]
set vector_x [expr {[lindex $column_x 1] + $lane_sram_width + $vector_gap}]
set east_width [expr {$core_x1 - $vector_x - $vector_sram_width}]
if {$east_width < $east_column} { error "floorplan: east column of $east_width um is under $east_column um" }

# Rows: banks against the north and south edges, gather copies across each lane channel
set north_bank_y [snap_row [expr {$core_y1 - $sram_height}] down]
set north_gather_y [snap_row [expr {$north_bank_y - $lane_channel - $sram_height}] down]
set south_bank_y $core_y0
set south_gather_y [snap_row [expr {$south_bank_y + $sram_height + $lane_channel}] up]
set middle_band [expr {$north_gather_y - $south_gather_y - $sram_height}]
if {$middle_band < $middle_band_min} { error "floorplan: $middle_band um between the lanes is too little for the reduction" }

# Place the lanes: north lanes face their channel from R0 above and MX below, south lanes the other way
foreach lane $lanes {
    set x [snap_site [lindex $column_x [expr {$lane % 2}]]]
    if {$lane < 2} {
        place_sram u_lane_$lane.u_bank.u_macro $x $north_bank_y R0
        place_sram u_lane_$lane.u_gather.u_macro $x $north_gather_y MX
    } else {
        place_sram u_lane_$lane.u_gather.u_macro $x $south_gather_y R0
        place_sram u_lane_$lane.u_bank.u_macro $x $south_bank_y MX
    }
}

# Place the vector stores so that their channel lines up with the north lane channels
place_sram u_vector.u_store_a.u_macro [snap_site $vector_x] $north_bank_y R0
place_sram u_vector.u_store_b.u_macro [snap_site $vector_x] $north_gather_y MX

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the west stream pins around the middle of the west edge
set west_pins {}
for {set bit 0} {$bit < 64} {incr bit} { lappend west_pins "s_axis_tdata\[$bit\]" }
lappend west_pins s_axis_tlast s_axis_tvalid s_axis_tready step_strobe
set y [expr {$die_height / 2 - ([llength $west_pins] - 1) * $pin_pitch_side / 2}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 [snap $y $track_pitch_y]] -force_to_die_boundary
    set y [expr {$y + $pin_pitch_side}]
}

# Place the east stream pins from the middle of the east edge northwards
set east_pins {}
for {set bit 0} {$bit < 64} {incr bit} { lappend east_pins "m_axis_tdata\[$bit\]" }
lappend east_pins m_axis_tlast m_axis_tvalid m_axis_tready
set y [expr {$die_height / 2}]
foreach pin $east_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_width [snap $y $track_pitch_y]] -force_to_die_boundary
    set y [expr {$y + $pin_pitch_side}]
}

# Place clocks, resets, scan and AHB pins on the south edge east of the lanes
set south_pins {clk_core rst_core_n scan_mode scan_en}
for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "scan_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "scan_out\[$bit\]" }
lappend south_pins hclk hresetn hsel htrans\[0\] htrans\[1\] hwrite hsize\[0\] hsize\[1\] hsize\[2\] hready
for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins "haddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "hwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "hrdata\[$bit\]" }
lappend south_pins hreadyout hresp
set south_start [expr {[lindex $column_x 1] + $lane_sram_width + $macro_halo}]
set south_end [expr {$core_x1 - $macro_halo}]
set pitch [expr {min($pin_pitch_south, ($south_end - $south_start) / [llength $south_pins])}]
set pitch [expr {max($track_pitch_x, floor($pitch / $track_pitch_x) * $track_pitch_x)}]
set x [expr {$south_start + $pitch / 2}]
foreach pin $south_pins {
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list [snap $x $track_pitch_x] 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place in the pin plan" }
}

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

# Add the Metal5 straps over the cells in a second pass. In one grid with the rails, pdngen takes every rail
# that no Metal5 strap covers for an unrepaired channel (PDN-0179). Each strap lies on a rail of its own net,
# so that it blocks none of the rails' via stacks; the TopMetal1 straps repeat the first pass's.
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
puts $report "core: [format %.2f $core_width] x [format %.2f $core_height] um, die: [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "utilization: [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %, routed block planned at [format %.1f [expr {100 * $utilization}]] %"
puts $report "gaps: [format %.2f $west_gap], [format %.2f $lane_gap], [format %.2f $vector_gap] um, east column: [format %.2f $east_width] um, middle band: [format %.2f $middle_band] um"
foreach name [dict keys $planned] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%-30s %-4s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
