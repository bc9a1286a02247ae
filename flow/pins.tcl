# Block pins

# Place the stream pins on the west and east edges and the bus, clock, reset and scan pins on the south edge,
# from south_start eastwards. The west pins are centred on the west edge; the east pins start at the middle of
# the east edge and run northwards.
proc place_block_pins {die_width die_height south_start south_end} {
    set west_pins {}
    for {set bit 0} {$bit < 64} {incr bit} { lappend west_pins "s_axis_tdata\[$bit\]" }
    lappend west_pins s_axis_tlast s_axis_tvalid s_axis_tready step_strobe
    set y [expr {$die_height / 2 - ([llength $west_pins] - 1) * $::pin_pitch_side / 2}]
    foreach pin $west_pins {
        place_pin -pin_name $pin -layer $::pin_layer_horizontal -location [list 0 [snap $y $::track_pitch_y]] -force_to_die_boundary
        set y [expr {$y + $::pin_pitch_side}]
    }

    # East stream pins
    set east_pins {}
    for {set bit 0} {$bit < 64} {incr bit} { lappend east_pins "m_axis_tdata\[$bit\]" }
    lappend east_pins m_axis_tlast m_axis_tvalid m_axis_tready
    set y [expr {$die_height / 2}]
    foreach pin $east_pins {
        place_pin -pin_name $pin -layer $::pin_layer_horizontal -location [list $die_width [snap $y $::track_pitch_y]] -force_to_die_boundary
        set y [expr {$y + $::pin_pitch_side}]
    }

    # South pins, in the order of the pin list
    set south_pins {clk_core rst_core_n scan_mode scan_en}
    for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "scan_in\[$bit\]" }
    for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "scan_out\[$bit\]" }
    lappend south_pins hclk hresetn hsel htrans\[0\] htrans\[1\] hwrite hsize\[0\] hsize\[1\] hsize\[2\] hready
    for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins "haddr\[$bit\]" }
    for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "hwdata\[$bit\]" }
    for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "hrdata\[$bit\]" }
    lappend south_pins hreadyout hresp
    set pitch [expr {min($::pin_pitch_south, ($south_end - $south_start) / [llength $south_pins])}]
    set pitch [expr {max($::track_pitch_x, floor($pitch / $::track_pitch_x) * $::track_pitch_x)}]
    set x [expr {$south_start + $pitch / 2}]
    foreach pin $south_pins {
        place_pin -pin_name $pin -layer $::pin_layer_vertical -location [list [snap $x $::track_pitch_x] 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }

    # Check that every port has a place
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: port [$bterm getName] has no place in the pin plan" }
    }
}
