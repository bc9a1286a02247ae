# Global routing stage

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the clocked design in both modes at both corners
read_both_libraries
read_db $results/4_cts.odb
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc
protect_spares tree

# Put an antenna diode beside each SRAM input and each gate that an SRAM drives, since the SRAM abstract
# states no antenna values and the router can't see what their nets gather
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach name [sram_names] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set pins [expr {[$iterm isOutputSignal] ? [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }] : [list $iterm]}]
        foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master antenna_[incr diodes]]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
    }
}
puts "antenna: $diodes diodes at SRAM pins"
connect_supplies
detailed_placement
check_placement

# Route on Metal2 to Metal5, with the clock trunks on Metal4 and Metal5
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

global_route -congestion_report_file $results/5_1_congestion.rpt -congestion_iterations 100 -verbose

# Repair timing on the global routes, then fold the changes into the routes
estimate_parasitics -global_routing
report_timing_summary $results/5_1_before.rpt
repair_setup_and_hold
detailed_placement
global_route -congestion_report_file $results/5_1_congestion.rpt -congestion_iterations 100 -verbose

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
connect_supplies
check_placement
check_macros
check_supplies
estimate_parasitics -global_routing
report_timing_summary $results/5_1_global.rpt

write_db $results/5_1_global.odb
write_def $results/5_1_global.def
