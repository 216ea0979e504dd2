# Copy of RAST_DB with one flip-flop clocked through a chain of 24 added buffers

source [file join [file dirname [info script]] .. flow rast.tcl]

read_db $::env(RAST_DB)
set db [ord::get_db]
set block [rast::block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set stages 24

# The first clocked scan flop by name, so that the fault is the same every time
set victim ""
foreach inst [$block getInsts] {
    if {![rast::is_scan_flop $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    if {$victim eq "" || [string compare [$inst getName] [$victim getName]] < 0} {
        set victim $inst
    }
}
if {$victim eq ""} {
    puts "Fault: no clocked scan flop in $::env(RAST_DB)"
    exit 1
}

set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
set source [$net getName]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [odb::dbInst_create $block $buffer clock_fault_delay_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$stage]
    [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "Fault: [$victim getName] clocked from $source through $stages [$buffer getName]"

file mkdir [file dirname $::env(RAST_FAULT_DB)]
write_db $::env(RAST_FAULT_DB)
