# A faulty copy of a finished database for the spare check to catch: a spare
# flop sized up and a spare gate no longer held
#
#   RAST_DB=good.odb RAST_FAULT_DB=bad.odb openroad -exit scripts/check_spares_fault.tcl

read_db $::env(RAST_DB)
set block [ord::get_db_block]

set flop [$block findInst spare_west_1_5_flop]
set gate [$block findInst spare_east_0_2_oai22]
if {$flop eq "NULL" || $gate eq "NULL"} {
    puts "check_spares_fault: spare_west_1_5_flop or spare_east_0_2_oai22 is missing"
    exit 2
}
$flop swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L]
$gate setDoNotTouch 0

file mkdir [file dirname $::env(RAST_FAULT_DB)]
write_db $::env(RAST_FAULT_DB)
