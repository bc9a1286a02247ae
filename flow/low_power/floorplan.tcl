# Low-power revision floorplan

source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_SETTINGS)
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the revision's synthesized netlist
read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Keep from the base floorplan its outline, rows, tracks, pins, SRAM places and power grid. Its standard
# cells and nets belong to the base's netlist, so the components are cut down to the SRAMs and the nets
# are dropped.
set start $::env(FLOORPLAN_START)
set source [open $start]
set lines [split [read $source] \n]
close $source
set kept {}
set section ""
set entry {}
foreach line $lines {
    if {[regexp {^(COMPONENTS|NETS) [0-9]+ ;} $line -> section]} {
        set entries {}
        continue
    }
    if {$section ne "" && [string match "END $section" $line]} {
        if {$section eq "COMPONENTS"} {
            lappend kept "COMPONENTS [llength $entries] ;" {*}[concat {*}$entries] "END COMPONENTS"
        } else {
            lappend kept "NETS 0 ;" "END NETS"
        }
        set section ""
        continue
    }
    if {$section eq ""} {
        lappend kept $line
        continue
    }
    lappend entry $line
    if {[string match "*;" [string trimright $line]]} {
        if {$section eq "COMPONENTS" && [lindex [string trim [lindex $entry 0]] 2] in $sram_masters} {
            lappend entries $entry
        }
        set entry {}
    }
}
set floorplan_def $results/2_0_floorplan_start.def
set out [open $floorplan_def w]
puts $out [join $kept \n]
close $out

# Load the kept floorplan onto the netlist. The supply ports are made first, since the grid's special nets
# are read onto them.
connect_supplies
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
}
read_def -floorplan_initialize $floorplan_def

# Check that every port and SRAM found its base place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place in the base floorplan" }
}
set srams [sram_names]
foreach name $srams {
    if {[[$block findInst $name] getPlacementStatus] ne "FIRM"} { error "floorplan: SRAM $name has no place in the base floorplan" }
}
set_routing_layers -signal $signal_layers

# Sum the standard-cell and SRAM area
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

# Check the SRAMs and supplies
check_macros
check_supplies floorplan

# Report the outline, utilization and SRAM places
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set report [open $results/2_1_floorplan.rpt w]
puts $report "standard cells: $cell_count, [format %.1f $cell_area] um2"
puts $report "macros: [llength $srams], [format %.1f $macro_area] um2"
puts $report "outline, rows, pins, SRAMs and power grid from $start"
puts $report "core: [format %.2f $core_width] x [format %.2f $core_height] um, die: [format %.2f [expr {double([$die dx]) / $dbu}]] x [format %.2f [expr {double([$die dy]) / $dbu}]] um"
puts $report "utilization: [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
foreach name $srams {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%-30s %-4s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

# Save the stage
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
