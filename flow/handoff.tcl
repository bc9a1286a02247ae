# Hand-off views of a routed revision

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set final $::env(HANDOFF_FINAL)
set out $::env(HANDOFF_OUT)
set work $out/work
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(HANDOFF_THREADS)

# Cell and SRAM views of each corner
set corner_views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

proc corner_libs {corner} {
    lassign [dict get $::corner_views $corner] cell_view sram_view
    set libs [list $::pdk_ref/sg13g2_stdcell/lib/$cell_view.lib]
    foreach master $::sram_masters { lappend libs $::pdk_ref/sg13g2_sram/lib/${master}_$sram_view.lib }
    return $libs
}

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }

switch $view {
    abstract {
        # Write the abstract and the netlist without fill
        read_db $final/6_final.odb
        write_abstract_lef $out/alabaster_pcg.lef
        write_verilog -remove_cells $fill_cells $out/alabaster_pcg.v
    }

    constraints {
        # Time the layout at every corner in one mode, so that each port's reference register is the one
        # nearest the mean clock arrival at all three
        set mode $::env(HANDOFF_MODE)
        set ::STREAM_BUDGET $::env(HANDOFF_STREAM_BUDGET)
        foreach corner [dict keys $corner_views] {
            foreach lib [corner_libs $corner] { read_liberty $lib }
        }
        read_db $final/6_final.odb
        set_mode $mode
        foreach corner [dict keys $corner_views] {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
        }
        set_layout_rc
        set_extraction_rules_file $rcx_rules
        extract_parasitics -for_timing

        # Read the project's constraints and write them out flat
        set ::clock_tree_built 1
        read_constraints $::env(HANDOFF_SDC) $mode
        set raw $work/alabaster_pcg_${mode}_raw.sdc
        write_sdc -mode $mode -digits 4 $raw

        # Take the library's name off the driving cells, which with several corners loaded names the slow one,
        # so that the constraints load at any corner. The models' copy also leaves the clock ports undriven,
        # because write_timing_model would count the driving cell's delay into every arc from a clock.
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
        }
        set written [open $raw]
        set constraints [open $out/alabaster_pcg_$mode.sdc w]
        set model [open $work/alabaster_pcg_${mode}_model.sdc w]
        set undriven {}
        while {[gets $written line] >= 0} {
            if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line {} line }
            puts $constraints $line
            if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
                lappend undriven $port
            } else {
                puts $model $line
            }
        }
        close $written
        close $constraints
        close $model
        if {[lsort $undriven] ne [lsort $clock_ports]} {
            error "handoff: driving cells taken off [lsort $undriven], clock ports [lsort $clock_ports]"
        }
        puts "handoff: the models' constraints leave [lsort $undriven] undriven"
    }

    model {
        # Read one corner alone, so that no arc takes another corner's delays
        set corner $::env(HANDOFF_CORNER)
        foreach lib [corner_libs $corner] { read_liberty $lib }
        read_db $final/6_final.odb
        read_sdc $work/alabaster_pcg_func_model.sdc

        # Read sign-off's parasitics, or extract them with the flow's rules where sign-off has none for this layout
        set spef $out/alabaster_pcg_$corner.spef
        if {$::env(HANDOFF_PARASITICS) eq "extract"} {
            set_extraction_rules_file $rcx_rules
            extract_parasitics
            write_spef $spef
        }
        read_spef $spef

        write_timing_model -library_name alabaster_pcg_$corner $out/alabaster_pcg_$corner.lib
    }

    default { error "handoff: no view $view" }
}
