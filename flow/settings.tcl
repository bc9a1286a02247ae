# Layout settings

set thread_count 8

# Libraries
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The layout takes the flow platform's technology and cell LEF, which sign-off reads the DEF with;
# the kit's own technology LEF names other via rules
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $pdk_ref/sg13g2_sram/lef/$master.lef }]
set slow_libs [list $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters { lappend slow_libs $pdk_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
set fast_libs [list $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters { lappend fast_libs $pdk_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set dont_use_cells {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2}

# Floorplan
set site CoreSite
# The core is sized for the routed block. Scan flops, clock trees and repair grew the standard-cell area
# from 653,982 um2 in synthesis to 838,888 um2 routed (runs 001 and 006), and the ECO may add up to one
# point, so the base aims at 52.5% of the routed block.
set utilization 0.525
# Core width and height in um, frozen with the RTL
set core_frozen {2254.56 1130.22}
set routed_cell_growth 1.283
set aspect_ratio 0.5
set core_margin_x 9.6
set core_margin_y 7.56
# Gaps west of lane 0, between the lane columns and east of lane 1. Run 006's only congested gcells lay
# in the 100 um gap between lane 1 and the vector stores, where the lanes' sums and the p broadcast meet
# the vector unit, so that gap is the widest; the east column takes the rest.
set west_gap 100.0
set lane_gap 120.0
set vector_gap 200.0
set east_column 150.0
set lane_channel 165.0
set macro_halo 20.0
set middle_band_min 120.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch_side 2.52
set pin_pitch_south 4.8

# Power grid
set rail_width 0.44
set tm1_width 3.2
set tm1_pitch 50.4
set tm1_offset 12.6
set m5_width 2.0
set m5_pitch 52.92
set m5_offset 3.78
set sram_m5_width 2.0
set sram_m5_pitch 20.0
set sram_m5_offset 8.0

# Routing
set signal_layers Metal2-Metal5
set bottom_signal_layer Metal2
set top_signal_layer Metal5
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
# No capacity is held back on any layer. With 0.4 on Metal2 and 0.1 on Metal4 a few gcell edges stayed over
# capacity in the gaps between SRAMs, where the TopMetal1 via stacks take a third of the upright tracks,
# and detailed routing here takes seconds without a reserve.
set layer_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set track_pitch_x 0.48
set track_pitch_y 0.42

# Placement
set place_density 0.60
set scan_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_4

# Clock tree
set cts_cluster_size 8
set cts_buffer_distance 400.0
set cts_max_skew 0.25
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set clock_buffer sg13g2_buf_8
# Trunks above the cells' and SRAMs' own metal, where a micron has a third of Metal2's resistance
set clock_trunk_layers Metal4-Metal5

# Timing repair
set setup_margin 0.05
set hold_margin 0.04
set sram_hold_margin 0.15
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Spare cells
# Each group serves a metal-only change of a few gates and flops. The gates are the two-times sizes and the
# buffer the four-times one, so that a patch wire of 200 um (about 45 fF with its pins) still switches in a
# fraction of the period at the slow corner; XNOR2 and OAI21 come in one size only.
set spare_cells {
    flop  sg13g2_sdfrbpq_2 2
    nand2 sg13g2_nand2_2   2
    nor2  sg13g2_nor2_2    2
    and2  sg13g2_and2_2    1
    or2   sg13g2_or2_2     1
    inv   sg13g2_inv_2     2
    buf   sg13g2_buf_4     1
    mux2  sg13g2_mux2_2    1
    xnor2 sg13g2_xnor2_1   1
    a21oi sg13g2_a21oi_2   1
    o21ai sg13g2_o21ai_1   1
}
set spare_bus_flops 2
set spare_tie_fanout 8
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# Every flop lies within spare_reach of a group's centre, measured as Manhattan distance. The cover keeps a
# margin for the group's own spread and for legalization.
set spare_reach 200.0
set spare_cover_margin 10.0
set spare_grid 20.0
set spare_rows 3
set spare_max_density 0.90
# The core is sized for this many groups before the cover is known
set spare_groups_planned 50
