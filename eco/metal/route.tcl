# Scratch routing of the patch's nets

source flow/settings.tcl
source flow/common.tcl
source eco/metal/settings.tcl
set results $::env(METAL_DIR)
set_thread_count $::env(THREADS)

# Read the patched layout from its DEF, since the session rewrites every net
read_libraries
read_def $results/6_1_patch.def
set block [ord::get_db_block]

set list [open $results/6_1_patch.nets]
set patch_nets [split [string trim [read $list]] "\n"]
close $list
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "route: patch net $name still has wires" }
    dict set routed $name 1
}

# Hold every other net as special wiring, shape by shape, so that the router can neither move nor reroute it
set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $routed [$net getName]]} { continue }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "route: $held nets held as $shapes special shapes, [llength $patch_nets] nets to route"

# Route the patch's nets on its own layers
set_routing_layers -signal $patch_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -verbose
detailed_route -bottom_routing_layer $patch_bottom_layer -top_routing_layer $patch_top_layer \
    -output_drc $results/6_2_route.drc.rpt -verbose 1

# Write the patch's routes alone, without the held wiring
foreach net $held_nets {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $results/6_2_route.def
