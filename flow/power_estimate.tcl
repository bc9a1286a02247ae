# Workload power estimate of a layout stage

source flow/settings.tcl
source flow/common.tcl
# Read a grade's, derivative's or revision's settings after flow/settings.tcl
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set_thread_count 4
set started [clock milliseconds]
set step $::env(POWER_STEP)
set stage $::env(POWER_STAGE)
set out $::env(POWER_OUT)
if {$step ni {views power}} { error "power estimate: POWER_STEP is views or power, not $step" }
if {$stage ni {place cts final}} { error "power estimate: POWER_STAGE is place, cts or final, not $stage" }
file mkdir [file dirname $out]

# Read the typical views, as sign-off's power check does, and the stage's layout
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters { read_liberty $pdk_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# Write the netlist for the simulator and estimate the wires from the placement, in the router, with the
# calibrated layer RC. A variant's settings name extraction rules scaled to the slow corner, so the platform's
# own rules are taken again for the typical corner.
if {$step eq "views"} {
    write_verilog $out.v
    set rcx_rules $platform_dir/rcx_patterns.rules
    source flow/grade_150/layer_rc.tcl
    estimate_parasitics -placement -spef_file $out.spef
    puts "power estimate: $stage stage of $::env(POWER_DEF), netlist $out.v, placement parasitics $out.spef"
    puts "power estimate: views in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
    exit
}

# Run the power step in OpenROAD, whose power report is sign-off's. The router's report takes a register's clock
# pin at about half of that, because it does not add the Liberty's unconditional internal power to the
# conditional groups.

# Time the functional mode, with propagated clocks once a tree stands
read_constraints $::env(FUNC_SDC)
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
read_spef $out.spef
puts "power estimate: $stage stage of $::env(POWER_DEF), [llength [get_cells *]] instances, parasitics $out.spef"

# Find the clock nets, ideal or propagated
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

# Before the tree, a clock port or gate drives thousands of pins through one net, whose slew of 20 ns or more
# would clip the activity of its pins and run the power tables far past their range. Give those pins the
# slew that the tree gives the register clock pins at the typical corner instead (median 31.5 ps at the
# base's 4_cts), before any activity is read.
if {$stage eq "place"} {
    set clock_pins {}
    dict for {name -} $clock_nets { lappend clock_pins {*}[get_pins -of_objects [sta::find_net $name]] }
    set_assigned_transition 0.03 $clock_pins
    puts "power estimate: no clock tree, ideal clocks, [llength $clock_pins] clock pins at 0.03 ns"
}

# Read the activity. read_saif sets the ports alone, because the simulator writes the block's nets and not
# the cells' pins, so each net's activity is set on every pin of the net as well.
set activity_file $::env(POWER_ACTIVITY)
set channel [open $activity_file]
set text [read $channel]
close $channel
if {![regexp {\(TIMESCALE\s+1\s+ps\)} $text] || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} {
    error "power estimate: $activity_file has no 1 ps time scale or no duration"
}
set head [string range $text 0 [string first (NET $text]]
set scope [join [lmap {- name} [regexp -all -inline {\(INSTANCE\s+(\S+)} $head] { set name }] /]
read_saif -scope $scope $activity_file

set nets [dict create]
foreach net [get_nets *] { dict set nets [get_full_name $net] $net }
set window_ns [expr {$duration / 1000.0}]
set matched 0
set missed {}
set pin_count 0
set expected {}
foreach {- name low high unknown toggles} [regexp -all -inline -line \
        {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?} $text] {
    set name [string map {\\ {}} $name]
    if {![dict exists $nets $name]} {
        lappend missed $name
        continue
    }
    incr matched
    set pins [get_pins -quiet -of_objects [dict get $nets $name]]
    if {![llength $pins]} continue
    # Take the duty over the known part of the window, since many registers stay unknown until first loaded
    set known [expr {$low + $high}]
    set duty [expr {$known ? double($high) / $known : 0.0}]
    set density [expr {($toggles eq "" ? 0 : $toggles) / $window_ns}]
    set_power_activity -pins $pins -density $density -duty $duty
    lappend expected $name $density
    incr pin_count [llength $pins]
}
unset text
puts "power estimate: [format %.1f [expr {$window_ns / 1000}]] us of activity in $activity_file, scope $scope"
puts "power estimate: $matched of [dict size $nets] nets matched, $pin_count pins set"
foreach name [lrange $missed 0 9] { puts "  not in the layout: $name" }
if {[llength $missed] || $matched < 0.99 * [dict size $nets]} {
    error "power estimate: [llength $missed] activity nets are not in the layout, simulate this stage's netlist"
}

# Check that power takes each net's activity as read. Power lowers the activity of a pin whose slew is longer
# than the time between its transitions, which must not happen here. Its propagation does not pass through a
# macro, so the nets that the SRAMs' read data drive, directly or through buffers, keep no activity. Their
# switching and the internal power of their loads are left out, and they are counted.
set clipped {}
set unreached [dict create]
foreach {name density} $expected {
    set pins [get_pins -of_objects [dict get $nets $name]]
    lassign [get_property [lindex $pins 0] activity] read - origin
    if {$origin eq "unknown"} {
        dict set unreached $name [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    } elseif {$read < 0.99e9 * $density} {
        lappend clipped $name
    }
}
set behind_srams [dict create]
set grown 1
while {$grown} {
    set grown 0
    dict for {name drivers} $unreached {
        if {[dict exists $behind_srams $name] || [llength $drivers] != 1} continue
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] { get_full_name [get_nets -of_objects $pin] }]
        set fed [expr {[llength $inputs] > 0}]
        foreach input $inputs { if {![dict exists $behind_srams $input]} { set fed 0 } }
        if {[get_property $cell ref_name] in $sram_masters || $fed} {
            dict set behind_srams $name 1
            set grown 1
        }
    }
}
puts "power estimate: [dict size $behind_srams] nets behind the SRAMs' read data have no activity in power"
foreach name [dict keys $unreached] { if {![dict exists $behind_srams $name]} { lappend clipped $name } }
foreach name [lrange $clipped 0 9] { puts "  activity not taken: $name" }
if {[llength $clipped]} { error "power estimate: power does not take the activity of [llength $clipped] nets" }

# Report the power by group
set report [open $out.power.rpt w]
puts $report "$stage stage of $::env(POWER_DEF), typical corner, [expr {$stage eq "place" ? "ideal clocks without a tree, clock pins at 0.03 ns" : "propagated clocks"}]"
puts $report "placement parasitics $out.spef, activity $activity_file ([format %.1f [expr {$window_ns / 1000}]] us)"
close $report
report_power -digits 4 >> $out.power.rpt
report_activity_annotation >> $out.power.rpt
report_power -digits 4

# Find the instances that drive a clock net
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![dict exists $clock_nets [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}

# Name the unit of an instance, from its name or else from the loads of its first output
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit]} { return $unit }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set counts [dict create]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {[regexp {^(u_[a-z_0-9]+)\.} [[$load getInst] getName] -> unit]} { dict incr counts $unit }
        }
        set best top
        set most 0
        dict for {unit count} $counts {
            if {$count > $most} {
                set best $unit
                set most $count
            }
        }
        return $best
    }
    return top
}

proc clocked {liberty} {
    foreach port [get_lib_pins -of_objects $liberty] {
        if {[get_property $port is_clock]} { return 1 }
    }
    return 0
}

# Take each instance's power with its kind and unit
set scene [sta::cmd_scene]
set rows [dict create]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match "sg13g2_fill*" $cell] || [string match "sg13g2_decap*" $cell]} continue
    set name [$inst getName]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} { error "power estimate: $name is not in the timing view" }
    set total [lindex [sta::instance_power $sta_inst $scene] 3]
    set liberty [$sta_inst liberty_cell]
    if {[$master isBlock]} {
        set kind sram
    } elseif {[dict exists $clock_drivers $name]} {
        set kind clock
    } elseif {$liberty ne "NULL" && [clocked $liberty]} {
        set kind register
        lappend registers $name
    } else {
        set kind logic
    }
    dict set rows $name [list $cell $kind [unit_of $inst] $total]
}

# Hold every register's data pins still and take its power again, which leaves its clock pin's share.
# Read every duty before the first change, since a change makes the next read propagate the activity again.
set data_pins {}
foreach name $registers {
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        if {[$pin is_pwr_gnd] || [get_property [$pin liberty_port] is_clock]} continue
        lappend data_pins $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $data_pins {
    set_power_activity -pins $pin -density 0 -duty $duty
}

# Write the table in the format of flow/power_breakdown.tcl, for flow/power_table.py
set table [open $out.power.tsv w]
puts $table "instance\tcell\tkind\tunit\ttotal_w\tclock_only_w"
dict for {name row} $rows {
    lassign $row cell kind unit total
    set clock_only 0
    if {$kind eq "register"} { set clock_only [lindex [sta::instance_power [sta::find_instance $name] $scene] 3] }
    puts $table [join [list $name $cell $kind $unit $total $clock_only] \t]
}
close $table
puts "power estimate: [dict size $rows] instances, [llength $registers] registers, [dict size $clock_drivers] clock drivers in $out.power.tsv"
puts "power estimate: power in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
