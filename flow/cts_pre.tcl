# Clock tree preparation
source $::env(RAST_FLOW_DIR)/rast.tcl

# The tree is routed from M5 up, so its wires are estimated there. The
# platform's default clock wire model is close to M2.
set_wire_rc -clock -layer [rast::setting RAST_CLOCK_WIRE_LAYER M5]

# Macro clock pins leave the clock net now and are hung on an early tap once
# the tree is built (cts_post.tcl). Left on the net, the tree builder puts
# them on a macro tree of their own, far from the flops' arrival.
set ::rast_macro_clock_pins {}
foreach unit {u_depth u_blend} {
    foreach inst [rast::wall $unit] {
        foreach name {wclk rclk} {
            set iterm [$inst findITerm $name]
            if {[$iterm getNet] eq "NULL"} {
                utl::error FLW 930 "[$inst getName]/$name has no clock net"
            }
            $iterm disconnect
            lappend ::rast_macro_clock_pins $iterm
        }
    }
}
utl::info FLW 931 "[llength $::rast_macro_clock_pins] macro clock pins taken off the tree"
