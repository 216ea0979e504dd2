# Copy of RAST_DB, and its DEF, with the logic cell nearest the core center moved east by one site

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/rast.tcl

read_db $::env(RAST_DB)
set block [rast::block]
lassign [rast::core] core_x0 core_y0 core_x1 core_y1
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_y [expr {($core_y0 + $core_y1) / 2}]

# Logic cells only, the nearest by name if several are as near
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set best {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical || [string match ENDCAP* [$master getType]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    set name [$inst getName]
    if {$best eq "" || $distance < [lindex $best 0]
            || ($distance == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
        set best [list $distance $name $inst]
    }
}
if {$best eq ""} {
    puts "check_base_fault: no logic cell in [$block getName]"
    exit 2
}

set inst [lindex $best 2]
set step [[[$inst getMaster] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $step}] $y
puts "Fault: [$inst getName] ([[$inst getMaster] getName]) moved from $x $y to [expr {$x + $step}] $y, one site of $step dbu"

file mkdir [file dirname $::env(RAST_FAULT_DB)] [file dirname $::env(RAST_FAULT_DEF)] [file dirname $::env(RAST_FAULT_CELL)]
set channel [open $::env(RAST_FAULT_CELL) w]
puts $channel [$inst getName]
close $channel
write_db $::env(RAST_FAULT_DB)
write_def $::env(RAST_FAULT_DEF)
