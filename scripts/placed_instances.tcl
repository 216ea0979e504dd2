# Placed instances of RAST_DB, one a line sorted by name, and their count by kind

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/rast.tcl

if {![info exists ::env(RAST_DB)] || ![file readable $::env(RAST_DB)]} {
    puts "placed_instances: cannot read the database [rast::setting RAST_DB (unset)]"
    exit 2
}
foreach name {RAST_INSTANCES RAST_SUMMARY} {
    if {[rast::setting $name] eq ""} {
        puts "placed_instances: $name is not set"
        exit 2
    }
}
read_db $::env(RAST_DB)
set block [rast::block]
set dbu [rast::dbu]

# Kind of each master
# Decaps are CORE SPACER cells like the fill, so they count as fill.
proc kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
        return fill
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        return tap
    }
    return logic
}

set counts [dict create logic 0 fill 0 tap 0 macro 0]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [kind $master]
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

# The lower-left corner of the placed cell, as DEF gives it
set channel [open $::env(RAST_INSTANCES) w]
puts $channel "# [$block getName] placed instances, units $dbu dbu per um"
puts $channel "# name master x y orientation status"
foreach row [lsort -index 0 $rows] {
    puts $channel [join $row " "]
}
close $channel

set channel [open $::env(RAST_SUMMARY) w]
puts $channel "design [$block getName]"
puts $channel "database [file tail $::env(RAST_DB)]"
puts $channel "units $dbu dbu per um"
set total 0
dict for {name count} $counts {
    puts $channel [format "%-6s %7d" $name $count]
    incr total $count
}
puts $channel [format "%-6s %7d" total $total]
close $channel

puts "placed_instances: $total instances ([join [lmap {name count} $counts {string cat "$count $name"}] {, }])"
