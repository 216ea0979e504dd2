# Offsets of the chain_in and chain_out pins of RAST_DB; exit 1 on any violation

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/rast.tcl

if {![info exists ::env(RAST_DB)] || ![file readable $::env(RAST_DB)]} {
    puts "check_chain_pins: cannot read the database [rast::setting RAST_DB (unset)]"
    exit 2
}
read_db $::env(RAST_DB)
set block [rast::block]
set bits [rast::setting RAST_CHAIN_BITS 32]

set violations 0
proc violation {text} {
    global violations
    puts "VIOLATION: $text"
    incr violations
}

# The one shape of a port's one pin, or "" after a violation
proc pin_shape {name} {
    set bterm [[rast::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        violation "$name is not a port of the block"
        return ""
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        violation "$name has [llength $bpins] pins, expected 1"
        return ""
    }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} {
        violation "$name has [llength $boxes] pin shapes, expected 1"
        return ""
    }
    set box [lindex $boxes 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc um {dbu} {
    return [format %.3f [rast::microns $dbu]]
}

lassign [rast::die] die_x0 die_y0 die_x1 die_y1
puts "x is a pin's center from the die's west edge, in um, chain_in then chain_out"
puts [format "%3s  %9s %9s  %-7s  %-13s  %s" bit "x in" "x out" layers "widths (um)" ""]
for {set bit 0} {$bit < $bits} {incr bit} {
    set north [pin_shape "chain_in\[$bit\]"]
    set south [pin_shape "chain_out\[$bit\]"]
    if {$north eq "" || $south eq ""} {
        continue
    }
    lassign $north north_layer north_x0 north_y0 north_x1 north_y1
    lassign $south south_layer south_x0 south_y0 south_x1 south_y1
    set state ok
    if {$north_y1 != $die_y1} {
        violation "chain_in\[$bit\] ends [um [expr {$die_y1 - $north_y1}]] um short of the north die edge"
        set state bad
    }
    if {$south_y0 != $die_y0} {
        violation "chain_out\[$bit\] ends [um [expr {$south_y0 - $die_y0}]] um short of the south die edge"
        set state bad
    }
    if {$north_layer ne $south_layer} {
        violation "chain_in\[$bit\] is on $north_layer, chain_out\[$bit\] on $south_layer"
        set state bad
    }
    if {$north_x0 != $south_x0 || $north_x1 != $south_x1} {
        violation "chain_in\[$bit\] spans x [um $north_x0]..[um $north_x1] um, chain_out\[$bit\] [um $south_x0]..[um $south_x1] um"
        set state bad
    }
    puts [format "%3d  %9s %9s  %-7s  %-13s  %s" $bit \
        [um [expr {($north_x0 + $north_x1) / 2.0 - $die_x0}]] [um [expr {($south_x0 + $south_x1) / 2.0 - $die_x0}]] \
        $north_layer/$south_layer [um [expr {$north_x1 - $north_x0}]]/[um [expr {$south_x1 - $south_x0}]] $state]
}

foreach bus {chain_in chain_out} {
    set found [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$bus\\\[*"]]
    if {$found != $bits} {
        violation "the block has $found $bus ports, expected $bits"
    }
}

if {$violations} {
    puts "check_chain_pins: $violations violations"
    exit 1
}
puts "check_chain_pins: clean"
