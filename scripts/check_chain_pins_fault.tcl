# Copy of RAST_DB with chain_in[11] moved 0.288 um (two M5 pitches) east

read_db $::env(RAST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bterm [$block findBTerm {chain_in[11]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 0.288}]
set y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set size [list [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
place_pin -pin_name {chain_in[11]} -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
puts "Fault: chain_in\[11\] moved to x [format %.3f $x] um"

file mkdir [file dirname $::env(RAST_FAULT_DB)]
write_db $::env(RAST_FAULT_DB)
