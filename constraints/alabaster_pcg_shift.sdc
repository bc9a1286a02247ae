# Alabaster-PCG scan shift mode

set core_period 40.0
set bus_period 40.0
source constraints/alabaster_pcg_clocks.sdc

# Shift mode: clock gates are transparent and resets come straight from their ports
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/alabaster_pcg_stream.sdc
source constraints/alabaster_pcg_ahb.sdc
# Bound the crossings by the base's functional core period, not the shift period
set crossing_bound 7.299
source constraints/alabaster_pcg_crossings.sdc
set scan_shift 1
source constraints/alabaster_pcg_scan.sdc
