# Buffering and legalization stage

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the stitched placement
read_stage $results/3_2_stitch.def
read_constraints $::env(FLOW_SDC)
set_layout_rc
connect_supplies
protect_spares

# Keep a buffer of its own at every port through the later repairs
set_opt_config -keep_port_buffers 1

# Buffer the ports, then repair slew, load and fanout; scan_en is held by case analysis,
# so its tree needs -case_ports
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Buffer the input ports that buffer_ports leaves alone, such as the resets, which only a set_max_delay times
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk_core hclk}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    puts "ports: buffering [$bterm getName] ahead of [llength $loads] pins"
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_port -net_name input_port_net
}
connect_supplies

# Legalize and check
detailed_placement
check_placement
check_macros
check_supplies

write_db $results/3_place.odb
write_def $results/3_place.def
write_spare_list $results/3_place.spares.txt 3_place.def
write_verilog $results/3_place.v
