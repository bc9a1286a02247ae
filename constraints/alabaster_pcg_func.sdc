# Alabaster-PCG functional mode

set core_period 7.299
set bus_period 12.5
source constraints/alabaster_pcg_clocks.sdc

# Functional mode: the clock gates and resets work as in the RTL
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/alabaster_pcg_stream.sdc
source constraints/alabaster_pcg_ahb.sdc
source constraints/alabaster_pcg_crossings.sdc
set scan_shift 0
source constraints/alabaster_pcg_scan.sdc
