# Copy of RAST_DB with LVT and RVT cells swapped to SLVT until SLVT is 40 % of them

read_db $::env(RAST_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set target 0.40

set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set candidates {}
set total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical || [string match ENDCAP* [$master getType]]} {
        continue
    }
    # Held spares count, but cannot be swapped
    if {[$inst isDoNotTouch] && ![regexp {_SL$} [$master getName]]} {
        incr total
        continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavor]} {
        continue
    }
    incr total
    if {$flavor eq "SL"} {
        incr slvt
    } else {
        lappend candidates [list $inst $stem]
    }
}

set swapped 0
foreach candidate $candidates {
    if {$slvt >= $target * $total} {
        break
    }
    lassign $candidate inst stem
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
        continue
    }
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
puts [format "Fault: %d cells swapped to SLVT, now %d of %d (%.1f %%)" $swapped $slvt $total [expr {100.0 * $slvt / $total}]]

file mkdir [file dirname $::env(RAST_FAULT_DB)]
write_db $::env(RAST_FAULT_DB)
