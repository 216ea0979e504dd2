# Release 1.2.1 on the final database of 1.2: the fix wired onto spares, no cell added or moved
source $::env(RAST_FLOW_DIR)/rast.tcl
source [file join [file dirname [info script]] reserved_fix.tcl]

set input $::env(RAST_FIX_BASE)
set unrouted $::env(RAST_FIX_UNROUTED)
set plan $::env(RAST_FIX_PLAN)
file delete -force $unrouted $plan

read_db $input
set block [rast::block]

# Guides for the changed nets come from incremental global routing, on the
# same layers as the flow's
set_global_routing_layer_adjustment $::env(RAST_ECO_SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(RAST_ECO_SIGNAL_LAYERS) -clock $::env(RAST_ECO_CLOCK_LAYERS)
global_route -start_incremental

set nets [reserved_fix::apply]

# Every changed net is routed again, the rest keep their wires
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Single-pin nets have nothing to route: tie nets left without loads
set routed {}
foreach name $nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $name
    }
}
reserved_fix::note "[llength $nets] nets changed, [llength $routed] to route"

write_db $unrouted
set channel [open $plan w]
puts $channel [list cells [llength $reserved_fix::used] nets [lsort $routed]]
close $channel
