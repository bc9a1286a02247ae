# Low-power revision settings, read after the shared ones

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
# Keep the setup repair off the buffer trees of scan_mode and scan_en, and repair their slew afterwards with
# a fifth of it kept in hand. scan_mode's tree reaches every clock gate's test pin, and in the first layout
# the tree stage's setup repair sized one of its untimed buffers down to buf_1, which then drove six of them
# 0.074 ns over their 2.507 ns limit at sign-off's slow corner (flow/common.tcl, repair_setup_and_hold).
set case_port_slew_margin 20

# Clock tree leaf sizing
# The tree is built with the shared buffers and hops, and each leaf driver is then sized down to its load.
# The slew limit is the one that the tree builder aims its leaves at on the slow corner (92.5 ps in the
# base's tree stage), so that the tree's edges at the registers stay as built.
set leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_max_slew 0.0925
# A smaller leaf driver is slower, so a leaf is sized down only where its sinks still arrive no later than the
# latest sink of its clock did. Without that bound the first layout's clk_core skew grew from 0.260 to
# 0.316 ns at the slow corner, against the 0.25 ns that the tree is built to.
set leaf_arrival_margin 0.0
# Sizing stops where the routed block would fall below the utilization band's 52%. The routed area is
# estimated from the area after the tree by the base's growth through repair and routing (release 1.1:
# 835,020 um2 after the tree, 854,795 um2 routed). The four-lane derivative, built with these settings,
# grew by 1.035, so the base's smaller figure keeps the estimate on the safe side.
set leaf_utilization_min 0.52
set tree_to_routed_growth 1.024
