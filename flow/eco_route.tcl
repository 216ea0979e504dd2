# Detailed routing of the nets that an ECO round changed

source $::env(RAST_FLOW_DIR)/rast.tcl

set corner $::env(RAST_ECO_CORNER)
set input $::env(RAST_ECO_IN)
set output $::env(RAST_ECO_OUT)
set result $::env(RAST_ECO_RESULT)
file delete -force $output $result

namespace eval eco {}

proc eco::note {text} {
    puts "eco $::corner: $text"
}

source $::env(RAST_FLOW_DIR)/eco_wires.tcl

read_db $input
set_routing_layers -signal $::env(RAST_ECO_SIGNAL_LAYERS) -clock $::env(RAST_ECO_CLOCK_LAYERS)
set block [ord::get_db_block]

# Held cells (the spares) are released in this session's copy, which is
# never written back, or cutting the block down to the windows stops on
# them (ODB-0370). The wires found here go into a fresh copy of the input.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

set channel [open $::env(RAST_ECO_ROUTE)]
set plan [read $channel]
close $channel
set routing [dict create]
foreach name [dict get $plan nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the route plan is not in $input"
    }
    dict set routing $name $net
}

# Frozen nets that the full check of an earlier session found beside a new
# wire (see eco_route_check.tcl) are routed again with the changed nets, from
# their global routing guides.
set release_file $::env(RAST_ECO_ROUTE).release
if {[file exists $release_file]} {
    set channel [open $release_file]
    set released_names [concat {*}[split [string trim [read $channel]] "\n"]]
    close $channel
    foreach name $released_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco $corner: net $name of $release_file is not in $input"
        }
        if {[dict exists $routing $name]} {
            continue
        }
        if {![llength [$net getGuides]]} {
            error "eco $corner: net $name of $release_file has no guides"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set routing $name $net
        eco::note "$name is routed again after the full check of an earlier session"
    }
}

# Routing windows
# Only a window around each changed net is routed, with everything else of
# the block removed from this session's copy. Every cell, wire and rail within
# the margin stays, so the new wires are checked against all their
# neighbours, and no new wire may come closer than half the margin to the
# edge of its window. The kept nets lose their guides, because the guide
# check wants every pin of a guided net inside its guides, and half of a net
# at the edge of a window is gone.
set margin [rast::dbu_of [rast::setting RAST_ECO_ROUTE_MARGIN 10]]
set outlines [dict create]
set windows {}
dict for {name net} $routing {
    dict set outlines $name [eco::net_box $net]
    lappend windows [eco::bloat [dict get $outlines $name] $margin]
}

set slack [rast::dbu_of 1]
set kept [dict create]
set removed {}
foreach inst [$block getInsts] {
    if {[eco::overlaps [rast::box $inst] $windows]} {
        dict set kept $inst 1
    } else {
        lappend removed $inst
    }
}

set frozen {}
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $routing [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    set keep [expr {$wire ne "NULL"
        && [eco::overlaps [eco::bloat [eco::wire_box $wire] $slack] $windows]}]
    if {!$keep} {
        foreach iterm [$net getITerms] {
            if {[dict exists $kept [$iterm getInst]]} {
                set keep 1
                break
            }
        }
    }
    if {$keep} {
        $net clearGuides
        if {$wire ne "NULL"} {
            lappend frozen $net
        }
        continue
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
    incr dropped
}
set terminals [dict create]
foreach net $frozen {
    dict set terminals [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}

set rails {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![eco::overlaps [eco::rect $box] $windows]} {
                lappend rails $box
            }
        }
    }
}
foreach box $rails {
    odb::dbSBox_destroy $box
}

# Router tiles on the windows only
# The router tiles the whole gcell grid in its first pass, and a tile costs
# about a second even when empty. The grid and the die of this copy are
# cut down to the gcells under the windows, on the lines of the full grid,
# so the guides keep their alignment.
lassign [lindex $windows 0] window_x0 window_y0 window_x1 window_y1
foreach window $windows {
    lassign $window x0 y0 x1 y1
    set window_x0 [expr {min($window_x0, $x0)}]
    set window_y0 [expr {min($window_y0, $y0)}]
    set window_x1 [expr {max($window_x1, $x1)}]
    set window_y1 [expr {max($window_y1, $y1)}]
}
set grid [$block getGCellGrid]
set die [rast::die]
set cut {}
foreach lines [list [$grid getGridX] [$grid getGridY]] low [list $window_x0 $window_y0] \
    high [list $window_x1 $window_y1] edge [list [lindex $die 2] [lindex $die 3]] {
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set first [lindex $lines 0]
    foreach line $lines {
        if {$line <= $low} {
            set first $line
        }
    }
    set count [expr {max(1, ($high - $first + $step - 1) / $step)}]
    set last [expr {min($first + $count * $step, $edge)}]
    lappend cut [list $first [expr {($last - $first) / $step}] $step $last]
}
lassign $cut cut_x cut_y
$grid resetGrid
$grid addGridPatternX [lindex $cut_x 0] [lindex $cut_x 1] [lindex $cut_x 2]
$grid addGridPatternY [lindex $cut_y 0] [lindex $cut_y 1] [lindex $cut_y 2]
$block setDieArea [odb::Rect die_cut [lindex $cut_x 0] [lindex $cut_y 0] [lindex $cut_x 3] [lindex $cut_y 3]]

eco::note [format "%d windows with a %.1f um margin, %d cells and %d nets kept, %d cells, %d nets and %d supply shapes removed" \
    [llength $windows] [rast::microns $margin] [dict size $kept] \
    [expr {[llength $frozen] + [dict size $routing]}] [llength $removed] $dropped [llength $rails]]
eco::note [format "routing on %d x %d gcells from (%.2f, %.2f)" [lindex $cut_x 1] [lindex $cut_y 1] \
    [rast::microns [lindex $cut_x 0]] [rast::microns [lindex $cut_y 0]]]

# Freeze the routed nets
# The router reads the rule of no wire path, so clock nets under CTS_NDR get
# double spacing on their tapered default-rule stubs too, about 320 false
# markers on a clean block. Markers between two FIXED shapes are skipped, so
# the old nets go in as FIXED and only the new wires are checked.
foreach net $frozen {
    eco::write_wire $block $net [eco::wire_steps [$net getWire]] FIXED
}
eco::note "[llength $frozen] routed nets frozen"

# Detailed routing
# A routed block can stop the router on a pin without access point (DRT-1231)
# on a net next to the changes. The pin then leaves that net in the routing
# copy of a new session, which make starts. Markers left between a new wire and a frozen one do not
# clear while the frozen wire cannot move (five at the depth macro pins after
# 79 hold cells, for 20 iterations), so the frozen nets named in the markers
# are released with their guides and routed again, if the window holds every
# one of their pins.
proc eco::release {net} {
    global routing outlines block input
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![info exists ::guide_source]} {
        set ::guide_source [odb::dbDatabase_create]
        odb::read_db $::guide_source $input
    }
    set tech [$block getTech]
    lassign [rast::die] die_x0 die_y0 die_x1 die_y1
    set original [[[$::guide_source getChip] getBlock] findNet [$net getName]]
    foreach guide [$original getGuides] {
        set box [$guide getBox]
        set x0 [expr {max([$box xMin], $die_x0)}]
        set y0 [expr {max([$box yMin], $die_y0)}]
        set x1 [expr {min([$box xMax], $die_x1)}]
        set y1 [expr {min([$box yMax], $die_y1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
            continue
        }
        set via_layer [$guide getViaLayer]
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
            [expr {$via_layer eq "NULL" ? "NULL" : [$tech findLayer [$via_layer getName]]}] \
            [odb::Rect guide_box $x0 $y0 $x1 $y1] 0
    }
    dict set routing [$net getName] $net
    dict set outlines [$net getName] [eco::net_box $net]
}

set drc_report $::env(RAST_ECO_REPORTS)/eco_${corner}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[rast::setting RAST_ECO_ROUTE_ITERATIONS] ne ""} {
    lappend route_args -droute_end_iter $::env(RAST_ECO_ROUTE_ITERATIONS)
}
# Pins of frozen nets that stopped an earlier session with DRT-1231. A
# frozen net's wire is already on the pin, so the pin leaves the net in this
# copy only and the wire stays as a fixed neighbour.
set cut_file $::env(RAST_ECO_ROUTE).cut
if {[file exists $cut_file]} {
    set channel [open $cut_file]
    set cut_pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin_name $cut_pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco $corner: pin $pin_name of $cut_file is not in the block"
        }
        $iterm disconnect
        eco::note "$pin_name left out of this copy, the wire of its net stays"
    }
}

set releases 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        # The router is not run again in this session, because after
        # DRT-1231 a second detailed_route stalled at 803 markers for 16
        # iterations, where a new session with the pin left out reached 0 in
        # four (run P20, on M20's fast round). The pins are written
        # down and the session ends with status 3, for make to start another.
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![string match *DRT-1231* $message] || ![llength $pins]} {
            error "detailed routing failed: $message"
        }
        set channel [open $cut_file a]
        foreach {- pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "detailed routing failed at $pin_name, which has no net"
            }
            if {[dict exists $routing [[$iterm getNet] getName]]} {
                error "detailed routing failed: $pin_name of a changed net has no access point"
            }
            puts $channel $pin_name
            eco::note "$pin_name has no access point, the routing starts again without it"
        }
        close $channel
        exit 3
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0} {
        break
    }
    if {$releases >= 3} {
        break
    }
    incr releases
    set channel [open $drc_report]
    set markers [read $channel]
    close $channel
    set released 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $markers] {
        if {[dict exists $routing $name] || ![dict exists $terminals $name]} {
            continue
        }
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != [dict get $terminals $name]} {
            eco::note "$name is in a marker but has pins outside the windows, and stays frozen"
            continue
        }
        eco::release $net
        incr released
        eco::note "wire of $name released after a marker beside it"
    }
    if {!$released} {
        break
    }
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "eco $corner: $violations detailed-route violations left"
}

set steps [dict create]
dict for {name net} $routing {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco $corner: net $name was not routed"
    }
    set limit [eco::bloat [dict get $outlines $name] [expr {$margin / 2}]]
    if {![eco::inside [eco::bloat [eco::wire_box $wire] $slack] $limit]} {
        error "eco $corner: the wire of $name leaves its routing window, raise ECO_ROUTE_MARGIN"
    }
    dict set steps $name [eco::wire_steps $wire]
}

# New wires into the whole block
# The block is read again as it came in, so every other net keeps its wire
# exactly and no wire type has to be released.
set whole [odb::dbDatabase_create]
odb::read_db $whole $input
set whole_block [[$whole getChip] getBlock]
set whole_tech [$whole_block getTech]
dict for {name wire_steps} $steps {
    foreach item $wire_steps {
        if {[lindex $item 0] ne "via" || [$whole_block findVia [lindex $item 2]] ne "NULL"} {
            continue
        }
        # A via that the router made in this session
        set via [$block findVia [lindex $item 2]]
        set copy [odb::dbVia_create $whole_block [$via getName]]
        foreach box [$via getBoxes] {
            odb::dbBox_create $copy [$whole_tech findLayer [[$box getTechLayer] getName]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        eco::note "via [$via getName] copied into the block"
    }
}
dict for {name wire_steps} $steps {
    set net [$whole_block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    eco::write_wire $whole_block $net $wire_steps ROUTED
}
if {![$whole_block designIsRouted 1]} {
    error "eco $corner: nets left unrouted"
}

odb::write_db $whole $output
set channel [open $result w]
set cells [dict get $plan cells]
set nets [llength [dict get $plan nets]]
puts $channel "repaired: $cells cells, $nets nets, 0 violations"
close $channel
eco::note "$cells cells and $nets nets changed, 0 detailed-route violations"
