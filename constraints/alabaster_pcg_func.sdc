# Alabaster-PCG functional mode

# Take the core period from func_core_period, which a speed grade sets before it sources this file, or the
# base's. Shift mode sets core_period to 40 ns, and a session may read the functional constraints after it.
if {![info exists func_core_period]} { set func_core_period 7.299 }
set core_period $func_core_period
set bus_period 12.5
source constraints/alabaster_pcg_clocks.sdc

# Functional mode: the clock gates and resets work as in the RTL
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/alabaster_pcg_stream.sdc
source constraints/alabaster_pcg_ahb.sdc
set crossing_bound $core_period
source constraints/alabaster_pcg_crossings.sdc
set scan_shift 0
source constraints/alabaster_pcg_scan.sdc
