# Hand-off views read back as a user reads them

source flow/settings.tcl
set folder $::env(HANDOFF_CHECK_FOLDER)
set_thread_count 4

switch $::env(HANDOFF_CHECK) {
    liberty {
        # Read a model back and list its cell's ports
        read_liberty $::env(HANDOFF_CHECK_LIBERTY)
        foreach library [get_libs alabaster_pcg_*] {
            set name [get_name $library]
            puts "library $name"
            foreach pin [get_lib_pins $name/alabaster_pcg/*] {
                puts "port $name [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
            }
        }
    }

    constraints {
        # Read the hand-off netlist at the slow corner, then one set of constraints alone
        foreach lib $slow_libs { read_liberty $lib }
        read_verilog $folder/alabaster_pcg.v
        link_design alabaster_pcg
        if {[info exists ::env(HANDOFF_CHECK_BUDGET)]} {
            set ::STREAM_BUDGET $::env(HANDOFF_CHECK_BUDGET)
            set ::clock_tree_built 1
        }
        read_sdc $::env(HANDOFF_CHECK_SDC)

        # List what the constraints leave open
        check_setup -verbose
    }

    default { error "handoff check: no check $::env(HANDOFF_CHECK)" }
}
puts "handoff check: session done"
