# Buffering and legalization stage

source flow/settings.tcl
source flow/common.tcl
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the stitched placement
read_stage $results/3_2_stitch.def
read_constraints $::env(FLOW_SDC)
set_layout_rc
connect_supplies

# Buffer the ports, then repair slew, load and fanout; scan_en is held by case analysis,
# so its tree needs -case_ports
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
connect_supplies

# Legalize and check
detailed_placement
check_placement
check_macros
check_supplies

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
