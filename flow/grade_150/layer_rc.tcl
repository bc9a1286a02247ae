# 150 MHz grade layer RC

# Sourced inside set_layout_rc, so the settings are read as globals. Start from the platform's values per micron.
source $::platform_dir/setRC.tcl

# Give the vias the resistance that sign-off's extraction gives them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Estimate and extract by the rules that sign-off extracts with, their capacitance scaled to its slow corner.
# The platform's values read the long nets of the metal revision 25 to 40% lighter than sign-off's
# extraction, and the rules alone 12% lighter, so repair left weak drivers on nets that cross the core.
set_extraction_rules_file $::rcx_rules
