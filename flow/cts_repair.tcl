# Timing repair after the clock tree

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the tree and time both modes at both corners, with port budgets from the tree's mean arrival
read_both_libraries
read_db $results/4_1_tree.odb
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc
protect_spares tree
estimate_parasitics -placement
report_timing_summary $results/4_2_before.rpt

# Repair slew, load, setup and hold
repair_setup_and_hold

# Legalize and check
detailed_placement
check_placement
check_macros
check_supplies
estimate_parasitics -placement
report_timing_summary $results/4_cts.rpt
report_clock_arrivals $results/4_cts.clock.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
