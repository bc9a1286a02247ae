# Bus reset release at the AHB slave, one corner a run

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set corner $::env(RESET_TIMING_CORNER)
set_thread_count $::env(THREADS)

# Read the layout with this corner's libraries alone, since with both corners loaded the fast one can take
# the slow one's delays
switch $corner {
    slow { set libraries $slow_libs }
    fast { set libraries $fast_libs }
    default { error "reset timing: RESET_TIMING_CORNER is slow or fast, not $corner" }
}
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_def $::env(RESET_TIMING_DEF)

# Read the functional constraints after the tree and time the extracted wires
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_layout_rc
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing

# Report the worst paths from hresetn into the slave
set port [get_ports hresetn]
set slave [get_cells u_ahb.*]
report_checks -from $port -to $slave -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_checks -from $port -to $slave -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3

# Keep the recovery and removal checks against hclk, leaving out paths that a max delay times
set summary {}
set failures {}
foreach {side check} {max recovery min removal} {
    set checks {}
    foreach path [find_timing_paths -from $port -to $slave -path_delay $side -group_path_count 1000 -sort_by_slack] {
        if {[$path check_role] ne $check || [$path is_path_delay]} continue
        if {[get_name [get_property $path endpoint_clock]] ne "hclk"} continue
        lappend checks $path
    }
    if {![llength $checks]} {
        lappend summary "$check unconstrained"
        lappend failures "no $check check from hresetn to a u_ahb register against hclk"
        continue
    }
    set worst [lindex $checks 0]
    set slack [get_property $worst slack]
    lappend summary [format "%s %d checks, worst slack %.3f at %s" $check [llength $checks] $slack \
        [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} { lappend failures [format "%s slack %.3f" $check $slack] }
}
puts "reset timing: $corner corner, hresetn to u_ahb: [join $summary {; }]"
if {[llength $failures]} { error "reset timing: $corner corner: [join $failures {, }]" }
