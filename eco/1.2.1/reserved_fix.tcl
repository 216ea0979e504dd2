# Release 1.2.1 on spare cells: a beat accepted with a reserved bit set raises the input error
source $::env(RAST_FLOW_DIR)/rast.tcl

namespace eval reserved_fix {
    variable changed_nets {}
    variable used {}
}

proc reserved_fix::note {text} {
    puts "reserved_fix: $text"
}

proc reserved_fix::inst {name} {
    set inst [[rast::block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc reserved_fix::touch {net} {
    variable changed_nets
    if {[lsearch -exact $changed_nets $net] < 0} {
        lappend changed_nets $net
    }
}

proc reserved_fix::new_net {name} {
    set net [odb::dbNet_create [rast::block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    reserved_fix::touch $net
    return $net
}

# Moves a pin to another net. Both nets lose or gain a pin, so both are
# rerouted.
proc reserved_fix::connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        reserved_fix::touch $old
        $iterm disconnect
    }
    $iterm connect $net
    reserved_fix::touch $net
}

# A spare gate taken for the fix: its inputs leave the tie for the given
# nets and its output drives a new net
proc reserved_fix::gate {name inputs output} {
    variable used
    set inst [reserved_fix::inst $name]
    if {[lsearch -exact $used $inst] >= 0} {
        error "spare $name is used twice"
    }
    lappend used $inst
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "$name has no input $pin"
        }
        reserved_fix::connect $iterm $net
    }
    set out [reserved_fix::new_net $output]
    reserved_fix::connect [$inst findITerm Y] $out
    $inst setDoNotTouch 1
    return $out
}

# Input net of the buffer that drives an output port
proc reserved_fix::port_source {name} {
    set net [rast::port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm A] getNet]
        }
    }
    error "output $name has no port buffer"
}

proc reserved_fix::nearest_group {x y} {
    set best ""
    set distance 0
    foreach inst [rast::spares] {
        if {![regexp {^(spare_(west|center|east)_[0-9]+_[0-9]+)_nor2$} [$inst getName] -> group]} {
            continue
        }
        lassign [$inst getLocation] gx gy
        set d [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $group
            set distance $d
        }
    }
    if {$best eq ""} {
        error "no spare group"
    }
    return $best
}

# The change on the loaded block. The error register's D becomes
# D | (tiler_valid & tiler_ready & |tiler_data[255:239]). tiler_ready is low
# in reset, which the register's own reset term needs.
proc reserved_fix::apply {} {
    variable changed_nets
    variable used
    set changed_nets {}
    set used {}
    set block [rast::block]
    set low [rast::setting RAST_RESERVED_LOW 239]
    set high [rast::setting RAST_RESERVED_HIGH 255]

    # Reserved bits from their held buffers
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        set buffer [reserved_fix::inst tiler_reserved_buffer_$bit]
        set output [$buffer findITerm Y]
        if {[$output getNet] ne "NULL"} {
            error "the buffer of tiler_data\[$bit\] drives a net already"
        }
        $buffer setDoNotTouch 0
        set net [reserved_fix::new_net tiler_reserved_$bit]
        $output connect $net
        $buffer setDoNotTouch 1
        lappend bits $net
    }
    if {[llength $bits] != 17} {
        error "[llength $bits] reserved bits, the fix is mapped for 17"
    }

    # OR of the 17 bits: NOR, NAND, NOR, NAND over 16, then NOR with the last
    set level {}
    for {set i 0} {$i < 8} {incr i} {
        lappend level [reserved_fix::gate spare_reserved_nor2_$i \
            [list A [lindex $bits [expr {2 * $i}]] B [lindex $bits [expr {2 * $i + 1}]]] reserved_fix_any2_n_$i]
    }
    set next {}
    for {set i 0} {$i < 4} {incr i} {
        lappend next [reserved_fix::gate spare_reserved_nand2_$i \
            [list A [lindex $level [expr {2 * $i}]] B [lindex $level [expr {2 * $i + 1}]]] reserved_fix_any4_$i]
    }
    set level {}
    for {set i 0} {$i < 2} {incr i} {
        lappend level [reserved_fix::gate spare_reserved_nor2_[expr {8 + $i}] \
            [list A [lindex $next [expr {2 * $i}]] B [lindex $next [expr {2 * $i + 1}]]] reserved_fix_any8_n_$i]
    }
    set any16 [reserved_fix::gate spare_reserved_nand2_4 [list A [lindex $level 0] B [lindex $level 1]] reserved_fix_any16]
    set none [reserved_fix::gate spare_reserved_nor2_10 [list A $any16 B [lindex $bits 16]] reserved_fix_none]

    # Accepted beat
    set valid [rast::buffered_net [rast::port_net tiler_valid]]
    set ready [reserved_fix::port_source tiler_ready]
    set accept_n [reserved_fix::gate spare_reserved_nand2_5 [list A $valid B $ready] reserved_fix_accept_n]
    set raise_near [reserved_fix::gate spare_reserved_nor2_11 [list A $accept_n B $none] reserved_fix_raise_near]

    # The register sits some 60 um south of the group, a load that a NOR2x1
    # drives with a 180 ps slew, so a spare buffer drives the wire
    set raise [reserved_fix::gate spare_reserved_buf_0 [list A $raise_near] reserved_fix_raise]

    # OR into the error register's D, from the group nearest the register
    set flop ""
    foreach inst [$block getInsts] {
        if {[rast::is_scan_flop $inst] && [string match [rast::setting RAST_RESERVED_ERROR_FLOP u_input/input_error*] [$inst getName]]} {
            set flop $inst
        }
    }
    if {$flop eq ""} {
        error "no input error register"
    }
    set d [$flop findITerm D]
    set old_d [$d getNet]
    lassign [$flop getLocation] x y
    set group [reserved_fix::nearest_group $x $y]
    set keep [reserved_fix::gate ${group}_nor2 [list A $old_d B $raise] reserved_fix_error_n]
    set new_d [reserved_fix::gate ${group}_inv [list A $keep] reserved_fix_error]
    reserved_fix::connect $d $new_d

    reserved_fix::note "[llength $used] spares used: [join [lmap inst $used {$inst getName}] { }]"
    reserved_fix::note "error register [$flop getName], its D was [$old_d getName], group $group"

    # Tie nets that lost every load go, with their ties kept in place
    foreach net $changed_nets {
        if {[string match spare_*_tied_* [$net getName]]} {
            set loads [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            if {![llength $loads]} {
                reserved_fix::note "tie net [$net getName] has no load left"
            }
        }
    }
    return [lmap net $changed_nets {$net getName}]
}
