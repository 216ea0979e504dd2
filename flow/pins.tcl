# Ports from the pin-order file
source $::env(RAST_FLOW_DIR)/rast.tcl

set tech [ord::get_db_tech]
lassign [rast::die] die_x0 die_y0 die_x1 die_y1
set length 0.3
suppress_message PPL 70

# Ports of a group are spread evenly over their span, north to south on the
# west and east edges and west to east on the north and south edges.
set placed 0
foreach group [rast::pin_groups $::env(RAST_PIN_ORDER)] {
    lassign $group edge layer span ports
    set width [rast::microns [[$tech findLayer $layer] getWidth]]
    lassign [rast::span $span] low high
    set count [llength $ports]
    set step [expr {double($high - $low) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west {
                set location [list [rast::microns $die_x0] [rast::microns [expr {$high - ($index + 0.5) * $step}]]]
                set size [list $length $width]
            }
            east {
                set location [list [rast::microns $die_x1] [rast::microns [expr {$high - ($index + 0.5) * $step}]]]
                set size [list $length $width]
            }
            north {
                set location [list [rast::microns $along] [rast::microns $die_y1]]
                set size [list $width $length]
            }
            south {
                set location [list [rast::microns $along] [rast::microns $die_y0]]
                set size [list $width $length]
            }
            default {
                utl::error FLW 903 "unknown edge $edge for $port"
            }
        }
        if {[[rast::block] findBTerm $port] eq "NULL"} {
            utl::error FLW 904 "pin-order file names $port, which the netlist does not have"
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
        incr placed
    }
}

set missing [lmap bterm [[rast::block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE" || [$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $missing]} {
    utl::error FLW 905 "ports missing from the pin-order file: [join $missing { }]"
}
puts "Pins: $placed ports placed"
