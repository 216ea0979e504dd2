# Outlines of the placed cells by unit, for flow/picture.py
read_db $::env(RAST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(RAST_BOXES) w]

proc emit {channel group box} {
    global dbu
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $group \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    emit $out keepout [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set group tap
    } else {
        set group [lindex [split [$inst getName] /] 0]
        if {$group eq [$inst getName]} {
            set group top
        }
    }
    emit $out $group [$inst getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            emit $out pin $box
        }
    }
}
close $out
