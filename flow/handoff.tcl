# Hand-off views of the routed block: LEF abstract and one corner's Liberty model

source flow/settings.tcl
source flow/common.tcl
set results $::env(FLOW_DIR)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $thread_count

# Pick the corner's views; one corner a session, so that no view takes another's delays
set corner_libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C]]
lassign [dict get $corner_libs $corner] cell_view sram_view
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $pdk_ref/sg13g2_stdcell/lib/$cell_view.lib
foreach master $sram_masters { read_liberty $pdk_ref/sg13g2_sram/lib/${master}_$sram_view.lib }

# Read the routed block and time its extracted wires with propagated clocks
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_layout_rc
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing

# Write the corner's model, and the abstract and netlist once
write_timing_model -library_name alabaster_pcg_$corner $out/alabaster_pcg_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $out/alabaster_pcg.lef
    write_verilog $out/alabaster_pcg.v
}
