# Rows cut at the macro keep-outs, then taps and end caps
source $::env(RAST_FLOW_DIR)/rast.tcl

set block [rast::block]

# tapcell cuts rows only by a uniform halo, and an end cap left inside the
# wider pin-side blockage fails the placement check. Cut every row at the
# hard placement blockages first, so that the end caps land at their edges.
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_y0 [$box yMin]
    set row_x1 [$box xMax]
    set row_y1 [$box yMax]
    set pieces [list [list $row_x0 $row_x1]]
    foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$y0 >= $row_y1 || $y1 <= $row_y0 || $x0 >= $row_x1 || $x1 <= $row_x0} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$x0 > $start} {
                lappend kept [list $start [expr {min($end, $x0)}]]
            }
            if {$x1 < $end} {
                lappend kept [list [expr {max($start, $x1)}] $end]
            }
        }
        set pieces $kept
    }
    if {$pieces eq [list [list $row_x0 $row_x1]]} {
        continue
    }

    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece start end
        set start [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($end - $start) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$index $site $start $row_y0 $orient HORIZONTAL $sites $site_width
            incr index
        }
    }
    incr cut
}
puts "Row cuts: $cut rows cut at placement blockages"

set halo [rast::setting RAST_HALO_BACK]
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo \
    -halo_width_y $halo
