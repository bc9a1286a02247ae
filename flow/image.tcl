# Picture of the routed block

source flow/settings.tcl
set results $::env(FLOW_DIR)

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $results/6_final.def

# Show the SRAMs, cells and signal routes with the supply straps and fill hidden
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} $results/6_final.png
