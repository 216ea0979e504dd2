# Threshold-voltage mix of the standard cells in RAST_DB; exit 1 above the SLVT limit

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/rast.tcl

if {![info exists ::env(RAST_DB)] || ![file readable $::env(RAST_DB)]} {
    puts "check_vt: cannot read the database [rast::setting RAST_DB (unset)]"
    exit 2
}
read_db $::env(RAST_DB)
set limit [rast::setting RAST_SLVT_MAX 0.32]

set violations 0
proc violation {text} {
    global violations
    puts "VIOLATION: $text"
    incr violations
}

# Count logic cells only
# Fill, decap (CORE SPACER), taps and end caps (CORE WELLTAP) are physical
# cells with no function, so they would only dilute the share.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set counts [dict create L 0 R 0 SL 0]
set skipped [dict create physical 0 macro 0]
set unknown {}
foreach inst [[rast::block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr skipped macro
        continue
    }
    if {[$master getType] in $physical || [string match ENDCAP* [$master getType]]} {
        dict incr skipped physical
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend unknown [$inst getName]
    }
}
foreach name [lrange $unknown 0 9] {
    violation "$name has no threshold flavor in its master name"
}
if {[llength $unknown] > 10} {
    violation "[expr {[llength $unknown] - 10}] more cells have no threshold flavor"
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "cells counted: $total standard cells with logic function, tie cells included"
puts "cells left out: [dict get $skipped physical] physical-only (fill, decap, taps, end caps), [dict get $skipped macro] macros"
if {$total == 0} {
    puts "check_vt: no standard cells to count"
    exit 2
}

foreach {flavor label} {L LVT R RVT SL SLVT} {
    set share [expr {double([dict get $counts $flavor]) / $total}]
    if {$flavor eq "SL"} {
        puts [format "%-4s %7d cells %6.2f %%  (limit %.0f %%)" $label [dict get $counts $flavor] [expr {100 * $share}] [expr {100 * $limit}]]
        if {$share > $limit} {
            violation [format "SLVT is %.2f %% of the cells, above %.0f %%" [expr {100 * $share}] [expr {100 * $limit}]]
        }
    } else {
        puts [format "%-4s %7d cells %6.2f %%" $label [dict get $counts $flavor] [expr {100 * $share}]]
    }
}

if {$violations} {
    puts "check_vt: $violations violations"
    exit 1
}
puts "check_vt: clean"
