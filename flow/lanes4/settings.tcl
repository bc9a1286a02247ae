# Four-lane derivative settings, read after the shared ones

# Libraries
# The via resistance and layer capacitance calibrated against sign-off's extraction for the 150 MHz grade
set rc_script flow/grade_150/layer_rc.tcl
# The platform's extraction rules with sign-off's slow-corner capacitance, written by make from
# flow/grade_150/scale_rules.py
set rcx_rules $::env(FLOW_DIR)/rcx_slow.rules

# Timing repair
# The final repair extracts once for both corners, with the slow corner's capacitance, so it reads hold at
# the fast corner on heavier wires than sign-off does
set hold_margin 0.07

# Floorplan
# The core is sized for 52.5% of the routed block from the derivative's first placement (run 047: 869,074 um2
# of standard cells, spares included), grown by the base's ratio of routed to placed cell area (release 1.1:
# 806,365 um2 placed, 854,795 um2 routed). Left empty, the synthesized area is grown by routed_cell_growth.
set placed_cell_area 869074.0
set placed_to_routed_growth 1.060
# Channels and gaps are sized from the netlist: cells at channel_density beside their SRAMs, nets on the
# horizontal tracks of Metal3 and Metal5 and the vertical tracks of Metal2 and Metal4, of which the given
# share is free for signals. The TopMetal1 via stacks take about a third of the upright tracks in a gap.
set channel_density 0.70
set horizontal_track_share 0.5
set vertical_track_share 0.45
set gap_min 60.0
set west_margin_min 60.0
# Registers placed by the floorplan are fenced in regions at this density
set region_density 0.5

# The derivative sizes a core of its own
set core_frozen {}
