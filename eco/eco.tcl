# Output-stream pin ECO

source flow/settings.tcl
source flow/common.tcl
source eco/eco_procs.tcl
set results $::env(ECO_DIR)
set_thread_count $::env(THREADS)

# Read the base revision's routed layout against the ECO revision's stream budgets
set ::STREAM_BUDGET eco
read_both_libraries
read_db $results/base/6_final.odb
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc
set_extraction_rules_file $rcx_rules
protect_spares tree
extract_parasitics -for_timing
report_stream_ports $results/6_eco_base.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_cells [cell_state]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Open an incremental routing session ahead of the edits
global_route -start_incremental

# Place the output stream pins in the northern third of the east edge, in the base order, layer and
# pitch, centred on five sixths of the die height
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set east_pins {}
for {set bit 0} {$bit < 64} {incr bit} { lappend east_pins "m_axis_tdata\[$bit\]" }
lappend east_pins m_axis_tlast m_axis_tvalid m_axis_tready
set span [expr {([llength $east_pins] - 1) * $pin_pitch_side}]
set first_y [snap [expr {5 * $die_height / 6 - $span / 2}] $track_pitch_y]
if {$first_y < 2 * $die_height / 3 || $first_y + $span > $die_height - $core_margin_y} {
    error "eco: [llength $east_pins] pins at $pin_pitch_side um do not fit the northern third of a $die_height um edge"
}
set y $first_y
foreach pin $east_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_width [snap $y $track_pitch_y]] \
        -force_to_die_boundary
    set y [expr {$y + $pin_pitch_side}]
}
puts "eco: [llength $east_pins] east pins from y [format %.2f $first_y] to [format %.2f [expr {$first_y + $span}]] um"

# Set the buffer on each port net at the core edge in the row of its new pin
set port_cells {}
foreach pin $east_pins {
    set bterm [$block findBTerm $pin]
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} { error "eco: port $pin has [llength $iterms] cell pins, not its one buffer" }
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        error "eco: port $pin is on [$inst getName] ([[$inst getMaster] getName]), not a buffer or delay cell"
    }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {$core_x1 - [snap_up [expr {double([[$inst getMaster] getWidth]) / $dbu}] $site_width]}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round([snap_row $y down] * $dbu)}]
    lappend port_cells $inst
}

# Legalize the moved buffers with every other cell held in place
set fill_margin 5.0
puts "eco: removed [clear_fill_around $port_cells $fill_margin] fill cells at the buffers' new places"
legalize_only $port_cells

# Route the nets of the moved pins and buffers again, and time them on extracted wires
route_changes $port_cells $east_pins
extract_parasitics -for_timing
report_stream_ports $results/6_eco_moved.rpt

# Repair slew, load and setup that the longer nets miss by sizing and buffering, on extracted wires and
# with the clock network left alone. Only the moved buffers' nets and the cells on them are open to it:
# left free, the repair also buffers nets beside the new routes against crosstalk, which no limit asks
# for, and shifts some 1,500 cells by a site or so to make room for them.
global_route -start_incremental
set before_repair [cell_state]
set clock_network [clock_network]
foreach object $clock_network { $object setDoNotTouch 1 }
set open_nets {}
set open_cells {}
foreach inst $port_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set open_nets $net 1
        foreach other [$net getITerms] { dict set open_cells [$other getInst] 1 }
    }
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $open_nets $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $open_cells $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "eco: repair open to [dict size $open_nets] nets and [dict size $open_cells] cells"
repair_design
repair_timing -setup -setup_margin 0 -sequence {size buffer} -skip_last_gasp
foreach object $held { $object setDoNotTouch 0 }
foreach object $clock_network { $object setDoNotTouch 0 }
set repaired [changed_cells $before_repair]
puts "eco: [llength $repaired] cells added or resized by repair"
if {[llength $repaired]} {
    puts "eco: removed [clear_fill_around $repaired $fill_margin] fill cells at the repaired cells"
    legalize_only $repaired
}
route_changes $repaired {}

# Fill the gaps that the moves left
filler_placement -prefix ECO_FILLER_ $fill_cells
connect_supplies

# Check the routes, placement and supplies
detailed_route -check_only -output_drc $results/6_final.drc.rpt
set markers [regexp -all -line {^violation type} [read [set drc [open $results/6_final.drc.rpt]]]]
close $drc
set antennas [check_antennas -report_file $results/6_final.antenna.rpt]
set wiring [check_wiring]
check_placement
check_macros
check_supplies

# Write the views
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_spare_list $results/6_final.spares.txt 6_final.def
puts "eco: [carry_spare_use $results/6_final.spares.txt $results/base/6_final.spares.txt] spares marked used, as in the start"

# Report timing, clocks and the stream ports on the final extraction
extract_parasitics -for_timing
report_timing_summary $results/6_final.rpt
report_clock_arrivals $results/6_final.clock.rpt
report_stream_ports $results/6_eco_final.rpt

# Count the cells touched against the base revision's standard cells without fill
set added 0
set moved 0
set resized 0
foreach inst [changed_cells $base_cells] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set removed [llength [lmap name [dict keys $base_cells] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
set base_count [llength [lmap {name state} $base_cells { expr {[[[ord::get_db] findMaster [lindex $state 0]] isBlock] ? [continue] : $name} }]]
set allowed [expr {int(floor(0.03 * $base_count))}]
set touched_cells [expr {$added + $moved + $resized}]
set report [open $results/6_final.summary w]
puts $report "base standard cells: $base_count, 3% allowance: $allowed"
puts $report "cells added: $added, moved: $moved, resized: $resized, removed: $removed"
puts $report "cells touched: $touched_cells ([format %.2f [expr {100.0 * $touched_cells / $base_count}]] %)"
puts $report "router markers: $markers"
puts $report "antenna violations: $antennas"
puts $report "wiring faults: $wiring"
close $report
if {$markers || $antennas || $wiring} { error "eco: $markers router markers, $antennas antenna violations, $wiring wiring faults" }
if {$touched_cells > $allowed} { error "eco: $touched_cells cells touched, over the $allowed allowed" }
