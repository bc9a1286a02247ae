# Synthesis script

set top $::env(DESIGN_TOP)
set results $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first since they set the units
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

# Read the LEF for wire estimates instead of the library's wire load model
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }

# Bar the scan flops, which the layout swaps in, and cells that only later steps place
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2}

# Keep every register of the RTL under its name and in its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the functional constraints
set includes {}
foreach dir $::env(RTL_INCLUDES) { lappend includes -include $dir }
read_rtl -top $top {*}$includes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize and keep the inner stages for the equivalence check
synthesize -stages $results/stages
report_results > $results/1_synth.results.txt
report_cell_usage -flat > $results/1_synth.cells.txt
report_checks -path_count 5 > $results/1_synth.paths.txt
write_netlist $results/1_synth.v
