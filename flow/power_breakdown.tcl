# Power of each instance by unit and kind

# The session reads what sign-off's power check left in its folder: the typical Liberty views, the layout,
# the typical parasitics, the port loads and the workload's activity of every pin. It writes each
# instance's power again, with its kind and unit, and the power that each register draws with its clock
# alone, which splits the registers' power into clock pins and data.
set out_folder [file normalize $::env(POWER_OUT)]
set table_file [file normalize $::env(POWER_TABLE)]
set power_tcl [open $out_folder/power/power.tcl]
set script [read $power_tcl]
close $power_tcl
foreach name {libs odb spef annotate} {
    if {![regexp "set ::so::$name (\[^\n\]+)\n" $script -> value]} { error "power breakdown: no $name in $out_folder/power/power.tcl" }
    namespace eval ::so {}
    eval [list set ::so::$name] $value
}

# Read the views as the power check does
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $out_folder/power
source ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# Find the instances that drive a clock net
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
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

# Tell a register by a clock pin on its cell
proc clocked {liberty} {
    foreach port [get_lib_pins -of_objects $liberty] {
        if {[get_property $port is_clock]} { return 1 }
    }
    return 0
}

# Write each instance with its power, then zero the data pins of each register and take its power again
set table [open $table_file w]
puts $table "instance\tcell\tkind\tunit\ttotal_w\tclock_only_w"
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match "sg13g2_fill*" $cell] || [string match "sg13g2_decap*" $cell]} continue
    set name [$inst getName]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} { error "power breakdown: $name is not in the timing view" }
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
    set unit [unit_of $inst]
    dict set rows $name [list $cell $kind $unit $total]
}
puts "power breakdown: [dict size $rows] instances read"
# Read every duty before the first change, since a change makes the next read propagate the activity again
set data_pins {}
foreach name $registers {
    set sta_inst [sta::find_instance $name]
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[$pin is_pwr_gnd] || [get_property [$pin liberty_port] is_clock]} continue
        lappend data_pins $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $data_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
puts "power breakdown: data pins of [llength $registers] registers zeroed"
foreach name [dict keys $rows] {
    lassign [dict get $rows $name] cell kind unit total
    set clock_only 0
    if {$kind eq "register"} { set clock_only [lindex [sta::instance_power [sta::find_instance $name] $scene] 3] }
    puts $table [join [list $name $cell $kind $unit $total $clock_only] \t]
}
close $table
puts "power breakdown: [dict size $rows] instances, [llength $registers] registers, [dict size $clock_drivers] clock drivers"
