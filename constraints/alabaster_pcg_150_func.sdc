# Alabaster-PCG 150 MHz grade, functional mode

# Start from the base design's functional constraints at a core period of 6.666 ns, from which the crossing
# bound and the scan ports' budget follow
set func_core_period 6.666
source constraints/alabaster_pcg_func.sdc
