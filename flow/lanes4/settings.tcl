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
