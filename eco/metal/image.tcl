# Picture of the metal patch around its spare group

source flow/settings.tcl
set results $::env(METAL_DIR)

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $results/6_final.def

# Highlight the patch's nets over the cells around group g29, with every other net hidden
set list [open $results/6_1_patch.nets]
foreach name [split [string trim [read $list]] "\n"] {
    select -type Net -name [string map {\\ {}} $name] -highlight 1
}
close $list
save_image -area {1170 440 1370 620} -width 1000 -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/Fill cell} false} $results/6_final.patch.png
