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

# Steps to write a wire again, with every object given by name so that the
# steps also fit another database. The decoder does not return patch
# offsets, so they are read from the raw wire data, in the same order.
proc eco::wire_steps {wire} {
    set rects {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
        }
    }

    set steps {}
    set rect 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 { lappend steps [list path [[$decoder getLayer] getName]] }
            1 { lappend steps [list junction [$decoder getJunctionValue]] }
            2 { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
            3 { lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
            4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
            7 { lappend steps [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
            8 {
                lappend steps [list rect {*}[lindex $rects $rect]]
                incr rect
            }
            9 { lappend steps [list iterm [[$decoder getITerm] getName]] }
            10 { lappend steps [list bterm [[$decoder getBTerm] getName]] }
            11 {
                set rule [$decoder getRule]
                set name [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
                lset steps end [linsert [lindex $steps end] 1 $name]
            }
            default { error "wire opcode $op is not supported" }
        }
    }
    return $steps
}

proc eco::layer_rule {block name} {
    lassign $name rule_name layer_name
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set rule [[$block getTech] findNonDefaultRule $rule_name]
    }
    return [$rule getLayerRule [[$block getTech] findLayer $layer_name]]
}

# Writes the steps as the wire of a net, all paths of one wire type
proc eco::write_wire {block net steps type} {
    set tech [$block getTech]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    set junctions [dict create]
    $encoder begin $wire
    foreach item $steps {
        set args [lassign $item kind]
        switch $kind {
            path - junction {
                if {$kind eq "path"} {
                    set start [$tech findLayer [lindex $args end]]
                } else {
                    set start [dict get $junctions [lindex $args end]]
                }
                if {[llength $args] > 1} {
                    $encoder newPath $start $type [eco::layer_rule $block [lindex $args 0]]
                } else {
                    $encoder newPath $start $type
                }
            }
            short - vwire {
                lassign [lrange $args end-1 end] junction layer
                set command [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
                set rule [lrange $args 0 end-2]
                if {[llength $rule]} {
                    set rule [list [eco::layer_rule $block [lindex $rule 0]]]
                }
                $encoder $command [dict get $junctions $junction] [$tech findLayer $layer] \
                    $type {*}$rule
            }
            point {
                dict set junctions [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]]
            }
            via {
                set via [$block findVia [lindex $args 1]]
                if {$via eq "NULL"} {
                    error "via [lindex $args 1] of net [$net getName] is missing in the block"
                }
                dict set junctions [lindex $args 0] [$encoder addVia $via]
            }
            techvia {
                dict set junctions [lindex $args 0] \
                    [$encoder addTechVia [$tech findVia [lindex $args 1]]]
            }
            rect { $encoder addRect {*}$args }
            iterm { $encoder addITerm [$block findITerm [lindex $args 0]] }
            bterm { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
        }
    }
    $encoder end
}

proc eco::bloat {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc eco::rect {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc eco::overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
            return 1
        }
    }
    return 0
}

proc eco::inside {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    return [expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}]
}

# Outline of the points of a wire, from the raw wire data (opcodes 4 and 5
# hold x and y). Vias and patches reach past it by less than a micron.
proc eco::wire_box {wire} {
    set xs {}
    set ys {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        switch [expr {[$wire getOpcode $i] & 0x1f}] {
            4 { lappend xs [$wire getData $i] }
            5 { lappend ys [$wire getData $i] }
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Outline of the guides and pins of a net
proc eco::net_box {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        lappend boxes [eco::rect [$guide getBox]]
    }
    foreach iterm [$net getITerms] {
        lappend boxes [eco::rect [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [eco::rect [$bterm getBBox]]
    }
    if {![llength $boxes]} {
        error "net [$net getName] has neither guides nor pins"
    }
    return [list \
        [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] \
        [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
        [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] \
        [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}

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

# The full checker on the whole of M25's final ECO database took 35 GB, so it
# reads squares of RAST_ECO_CHECK_TILE um that hold a changed net's wire,
# overlapping by 1 um (12 squares of 40 um took 165 s and 8.9 GB there). A
# marker found in two squares is written once.
proc eco::full_check {report} {
    global routing
    set tile [rast::dbu_of [rast::setting RAST_ECO_CHECK_TILE 40]]
    set overlap [rast::dbu_of 1]
    set boxes {}
    dict for {name net} $routing {
        if {[$net getWire] ne "NULL"} {
            lappend boxes [eco::bloat [eco::wire_box [$net getWire]] $overlap]
        }
    }
    lassign [rast::die] die_x0 die_y0 die_x1 die_y1
    set seen [dict create]
    set tiles 0
    for {set x $die_x0} {$x < $die_x1} {incr x $tile} {
        for {set y $die_y0} {$y < $die_y1} {incr y $tile} {
            set box [list [expr {max($x - $overlap, $die_x0)}] [expr {max($y - $overlap, $die_y0)}] \
                [expr {min($x + $tile + $overlap, $die_x1)}] [expr {min($y + $tile + $overlap, $die_y1)}]]
            if {![eco::overlaps $box $boxes]} {
                continue
            }
            incr tiles
            set part $report.tile
            file delete $part
            drt::check_drc -box $box -output_file $part
            if {![file exists $part]} {
                error "eco $::corner: the full checker wrote no report for the square at $box"
            }
            set channel [open $part]
            set text [read $channel]
            close $channel
            file delete $part
            foreach marker [regexp -all -inline {violation type: [^\n]*\n(?:\t[^\n]*(?:\n|$))*} $text] {
                dict set seen [string trimright $marker \n] 1
            }
            if {[dict size $seen] == 0 && [regexp {violation type:} $text]} {
                error "eco $::corner: markers of the full checker that do not parse in $report"
            }
        }
    }
    set channel [open $report w]
    puts $channel [join [dict keys $seen] \n]
    close $channel
    eco::note "full check: $tiles squares of [rast::microns $tile] um read"
    return [join [dict keys $seen] \n]
}

set cross_rounds 0
while {1} {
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

    # Cross check
    # The router's markers can miss an error between a new wire and a frozen one
    # that its full checker finds on the same wires: run M25's fast round ended
    # on 0 markers with an M4 corner spacing error between net7030, routed again,
    # and a frozen neighbour, and sign-off's routing check failed on it. The full
    # checker therefore reads this copy after routing. A marker between a changed
    # net and another net releases the other net if it is frozen (and the window
    # holds all its pins), takes the changed nets' wires out, and the router runs
    # again, at most three times; what is still found after that is listed and
    # left to sign-off, which judges the block. The checker is stricter than
    # sign-off: on M25's final ECO database it gave 604 markers that name one
    # net only and 44 between two nets, where sign-off's routing check found
    # the one above. Markers that name a changed net alone are counted and
    # left.
    set check_report $::env(RAST_ECO_REPORTS)/eco_${corner}_check_drc.rpt
    set markers [eco::full_check $check_report]
    set crossing {}
    set alone 0
    set parsed 0
    foreach {- type body} [regexp -all -inline {violation type: ([^\n]*)\n((?:\t[^\n]*(?:\n|$))*)} $markers] {
        incr parsed
        if {![regexp {srcs:([^\n]*)} $body - sources] || ![regexp {bbox = ([^\n]*)} $body - where]} {
            error "eco $corner: unparsed marker in $check_report: $type $body"
        }
        set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
        set changed [lmap name $names {expr {[dict exists $routing $name] ? $name : [continue]}}]
        if {![llength $changed]} {
            continue
        }
        if {[llength $names] < 2} {
            incr alone
            continue
        }
        lappend crossing [list $type $names $where]
    }
    if {$parsed != [regexp -all {violation type:} $markers]} {
        error "eco $corner: [regexp -all {violation type:} $markers] markers in $check_report, $parsed parsed"
    }
    eco::note "full check: $parsed markers, [llength $crossing] between a changed net and another, $alone on a changed net alone"
    if {![llength $crossing]} {
        break
    }
    if {$cross_rounds >= 3} {
        foreach marker $crossing {
            eco::note "full check: [lindex $marker 0] between [join [lindex $marker 1] { and }] at [lindex $marker 2] left for sign-off"
        }
        break
    }
    incr cross_rounds
    foreach marker $crossing {
        lassign $marker type names where
        eco::note "full check: $type between [join $names { and }] at $where"
        foreach name $names {
            set net [$block findNet $name]
            if {[dict exists $routing $name]} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                continue
            }
            if {![dict exists $terminals $name]
                || [llength [$net getITerms]] + [llength [$net getBTerms]] != [dict get $terminals $name]} {
                eco::note "$name is in a full-check marker but has pins outside the windows, and stays frozen"
                continue
            }
            eco::release $net
            eco::note "wire of $name released after the full check"
        }
    }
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
puts $channel "repaired: $cells cells, $nets nets, 0 violations, [llength $crossing] full-check markers at changed nets"
close $channel
eco::note "$cells cells and $nets nets changed, 0 detailed-route violations, [llength $crossing] full-check markers at changed nets"
