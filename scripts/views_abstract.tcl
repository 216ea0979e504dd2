# Abstract LEF and port list of the final database, and the chain pin offsets

source [file join [file dirname [info script]] views_common.tcl]

read_db [views::need_file [views::setting VIEWS_DB]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers [views::setting VIEWS_OUT]

# Ports with direction and use, for the LEF check
set channel [open [views::setting VIEWS_PORTS] w]
foreach bterm [$block getBTerms] {
    puts $channel [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [llength [$bterm getBPins]]]
}
close $channel

# Chain pins: abutted instances connect chain_out[i] to the chain_in[i] of the
# instance below, so both must sit at the same x
set die_x [[$block getDieArea] xMin]
proc pin_x {name} {
    global block dbu die_x
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return "none"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [format %.3f [expr {(([$box xMin] + [$box xMax]) / 2.0 - $die_x) / $dbu}]]
}

puts "Chain pin offsets (um from the west edge of the die)"
puts [format "%-4s %10s %10s" bit chain_in chain_out]
set unequal 0
for {set bit 0} {$bit < 32} {incr bit} {
    set north [pin_x "chain_in\[$bit\]"]
    set south [pin_x "chain_out\[$bit\]"]
    if {$north ne $south} {
        incr unequal
    }
    puts [format "%-4d %10s %10s%s" $bit $north $south [expr {$north ne $south ? "  differ" : ""}]]
}
puts "Chain pins at unequal x: $unequal"
