# Eight abutted instances of the block abstract (COLUMN_LEF): chain and M9 supply seams; exit 1 on any violation

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/rast.tcl

set lef [rast::setting COLUMN_LEF]
set tech_lef [rast::setting RAST_TECH_LEF]
set name [rast::setting RAST_COLUMN_MASTER moraine_rast]
set count [rast::setting RAST_COLUMN_COUNT 8]
set bits [rast::setting RAST_CHAIN_BITS 32]
foreach {label path} [list "block LEF" $lef "technology LEF" $tech_lef] {
    if {$path eq "" || ![file readable $path]} {
        puts "check_column: cannot read the $label '$path'"
        exit 2
    }
}

set violations 0
proc violation {text} {
    global violations
    puts "VIOLATION: $text"
    incr violations
}

proc um {dbu} {
    return [format %.3f [rast::microns $dbu]]
}

# Column in a fresh database
read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set master [$db findMaster $name]
if {$master eq "NULL"} {
    puts "check_column: $lef has no macro $name"
    exit 2
}
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip column]
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::new_Rect 0 0 $width [expr {$count * $height}]]
set column {}
for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $master column_$k]
    $inst setOrient R0
    $inst setLocation 0 [expr {($count - 1 - $k) * $height}]
    $inst setPlacementStatus FIRM
    lappend column $inst
}
puts "column: $count instances of $name from $lef, [um $width] x [um $height] um each, R0 at the same x, instance 0 at the top"
puts "column: built in an OpenROAD database from the technology LEF and the block LEF, pin shapes taken from its instances"

# Pin shapes of an instance that touch the horizontal line y, as {term layer x0 y0 x1 y1}
proc seam_shapes {inst y} {
    set found {}
    foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$rect yMin] <= $y && [$rect yMax] >= $y} {
                lappend found [list $term [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $found
}

proc touch {a b} {
    lassign $a - layer_a ax0 ay0 ax1 ay1
    lassign $b - layer_b bx0 by0 bx1 by1
    return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Seams, north instance k over south instance k + 1
for {set k 0} {$k < $count - 1} {incr k} {
    set north [lindex $column $k]
    set south [lindex $column [expr {$k + 1}]]
    set seam [[$north getBBox] yMin]
    if {[[$south getBBox] yMax] != $seam || [[$south getBBox] xMin] != [[$north getBBox] xMin]} {
        violation "seam $k/[expr {$k + 1}]: the instances do not abut"
        continue
    }
    set upper [seam_shapes $north $seam]
    set lower [seam_shapes $south $seam]

    # Chain bits meet on the same layer with the same x span
    set joined 0
    set layers {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        set outs [lsearch -all -inline -index 0 -exact $upper "chain_out\[$bit\]"]
        set ins [lsearch -all -inline -index 0 -exact $lower "chain_in\[$bit\]"]
        if {![llength $outs]} {
            violation "seam $k/[expr {$k + 1}]: chain_out\[$bit\] of column_$k does not reach its south edge"
            continue
        }
        if {![llength $ins]} {
            violation "seam $k/[expr {$k + 1}]: chain_in\[$bit\] of column_[expr {$k + 1}] does not reach its north edge"
            continue
        }
        set match 0
        foreach out $outs {
            foreach in $ins {
                if {[touch $out $in] && [lindex $out 2] == [lindex $in 2] && [lindex $out 4] == [lindex $in 4]} {
                    set match 1
                    dict set layers [lindex $out 1] 1
                }
            }
        }
        if {$match} {
            incr joined
        } else {
            lassign [lindex $outs 0] - out_layer out_x0 - out_x1 -
            lassign [lindex $ins 0] - in_layer in_x0 - in_x1 -
            violation "seam $k/[expr {$k + 1}]: chain_out\[$bit\] $out_layer x [um $out_x0]..[um $out_x1] does not line up with chain_in\[$bit\] $in_layer x [um $in_x0]..[um $in_x1]"
        }
    }

    # M9 supply straps line up
    set straps {}
    foreach supply {VDD VSS} {
        set above [lmap shape [lsearch -all -inline -index 0 -exact $upper $supply] {
            if {[lindex $shape 1] ne "M9"} continue
            list [lindex $shape 2] [lindex $shape 4]
        }]
        set below [lmap shape [lsearch -all -inline -index 0 -exact $lower $supply] {
            if {[lindex $shape 1] ne "M9"} continue
            list [lindex $shape 2] [lindex $shape 4]
        }]
        set above [lsort -unique $above]
        set below [lsort -unique $below]
        if {![llength $above] || ![llength $below]} {
            violation "seam $k/[expr {$k + 1}]: $supply has [llength $above] M9 straps at the south edge above and [llength $below] at the north edge below"
        }
        set aligned 0
        foreach span $above {
            if {$span in $below} {
                incr aligned
            } else {
                violation "seam $k/[expr {$k + 1}]: $supply M9 strap x [um [lindex $span 0]]..[um [lindex $span 1]] of column_$k has no strap below it"
            }
        }
        foreach span $below {
            if {$span ni $above} {
                violation "seam $k/[expr {$k + 1}]: $supply M9 strap x [um [lindex $span 0]]..[um [lindex $span 1]] of column_[expr {$k + 1}] has no strap above it"
            }
        }
        lappend straps "$supply $aligned of [llength $above] ([llength $below] below)"
    }

    # Nothing else touches across the seam
    set foreign 0
    foreach a $upper {
        foreach b $lower {
            if {![touch $a $b]} {
                continue
            }
            set term_a [lindex $a 0]
            set term_b [lindex $b 0]
            if {[regexp {^chain_out\[([0-9]+)\]$} $term_a -> bit] && $term_b eq "chain_in\[$bit\]"} {
                continue
            }
            if {$term_a eq $term_b && $term_a in {VDD VSS}} {
                continue
            }
            violation "seam $k/[expr {$k + 1}]: $term_a of column_$k touches $term_b of column_[expr {$k + 1}] on [lindex $a 1]"
            incr foreign
        }
    }

    puts [format "seam %d/%d: chain %d of %d bits joined on %s, M9 straps lined up %s, %d other contacts (limit 0)" \
        $k [expr {$k + 1}] $joined $bits [join [dict keys $layers] ,] [join $straps {, }] $foreign]
}

if {$violations} {
    puts "check_column: $violations violations"
    exit 1
}
puts "check_column: clean"
