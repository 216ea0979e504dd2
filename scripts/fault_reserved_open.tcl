# Damages the 1.2.1 database in place: tiler_data[247]'s held buffer drives nothing again
read_db build/flow/results/asap7/moraine_rast/release_1_2_1/6_final.odb
set buffer [[ord::get_db_block] findInst tiler_reserved_buffer_247]
if {$buffer eq "NULL"} {
    puts "fault_reserved_open: no buffer on tiler_data\[247\]"
    exit 2
}
$buffer setDoNotTouch 0
[$buffer findITerm Y] disconnect
write_db build/flow/results/asap7/moraine_rast/release_1_2_1/6_final.odb
