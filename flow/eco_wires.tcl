# Wire steps and outlines shared by the ECO stage's routing sessions

namespace eval eco {}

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
