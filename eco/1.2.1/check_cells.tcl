# Metal-only check of the 1.2.1 database against 1.2: the same cells, masters and places, fill included

proc placed_cells {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set cells [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

set base [placed_cells $::env(RAST_FIX_BASE)]
set result [placed_cells $::env(RAST_FIX_RESULT)]

set added 0
set removed 0
set moved 0
set resized 0
dict for {name cell} $result {
    if {![dict exists $base $name]} {
        puts "VIOLATION: $name ([lindex $cell 0]) was added"
        incr added
        continue
    }
    set old [dict get $base $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
        puts "VIOLATION: $name changed from [lindex $old 0] to [lindex $cell 0]"
        incr resized
    }
    if {[lrange $old 1 3] ne [lrange $cell 1 3]} {
        puts "VIOLATION: $name moved from [lrange $old 1 3] to [lrange $cell 1 3]"
        incr moved
    }
}
dict for {name cell} $base {
    if {![dict exists $result $name]} {
        puts "VIOLATION: $name ([lindex $cell 0]) was removed"
        incr removed
    }
}

set violations [expr {$added + $removed + $moved + $resized}]
puts "eco_reserved_check: [dict size $result] cells, $added added, $removed removed, $moved moved, $resized resized"
if {$violations} {
    puts "eco_reserved_check: $violations violations"
    exit 1
}
puts "eco_reserved_check: clean"
