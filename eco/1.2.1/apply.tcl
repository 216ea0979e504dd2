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

# Wires that pass over a pin which the fix now uses
# An unused spare's output pin lies under other nets' M2 and M3 wires, which
# the first 1.2.1 route left in place and then shorted at the pin's access
# via. Every such wire is routed again with the changed nets.
proc segments {wire} {
    set found {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last eq ""} {
                    lappend found [list $layer {*}$point {*}$point]
                } else {
                    lappend found [list $layer {*}$last {*}$point]
                }
                set last $point
            }
            6 - 7 {
                if {$last ne ""} {
                    lappend found [list $layer {*}$last {*}$last]
                }
            }
        }
    }
    return $found
}

set margin [rast::dbu_of 0.1]
set boxes {}
foreach inst $reserved_fix::used {
    lassign [rast::box $inst] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
for {set bit [rast::setting RAST_RESERVED_LOW 239]} {$bit <= [rast::setting RAST_RESERVED_HIGH 255]} {incr bit} {
    lassign [rast::box [$block findInst tiler_reserved_buffer_$bit]] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set over {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $nets [$net getName]] >= 0} {
        continue
    }
    set hit 0
    foreach segment [segments [$net getWire]] {
        lassign $segment layer u0 v0 u1 v1
        if {$layer ni {M1 M2 M3}} {
            continue
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {min($u0, $u1) <= $x1 && max($u0, $u1) >= $x0 && min($v0, $v1) <= $y1 && max($v0, $v1) >= $y0} {
                set hit 1
                break
            }
        }
        if {$hit} {
            break
        }
    }
    if {$hit} {
        # The clock tree keeps its wires
        if {[$net getSigType] eq "CLOCK"} {
            reserved_fix::note "clock net [$net getName] passes over a pin of the fix and is kept"
            continue
        }
        lappend over [$net getName]
    }
}
reserved_fix::note "[llength $over] nets over the fix's pins are routed again: $over"
lappend nets {*}$over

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
