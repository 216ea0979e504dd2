# Full check of the wires that an ECO routing session wrote
#
# The router's own markers missed an M4 corner spacing error between a net
# that run M25's hold round routed again and a frozen neighbour, and
# sign-off's routing check failed on it. The router's full checker finds it
# on the written database, but not in the session's routing copy (run P24),
# so it reads the written database in a session of its own.
#
# Markers between a changed net and another net name frozen nets, which are
# added to the route plan's release list, and the session ends with status 4,
# for make to start another routing session that routes them with the
# changed nets. After RAST_ECO_CHECK_ROUNDS such sessions, or when a marker
# names no frozen net that can be released, the markers are listed and left
# to sign-off, which judges the block: the checker is stricter than sign-off
# (on M25's final ECO database it gave 604 markers that name one net and 44
# between two nets, where sign-off's routing check found the one above).
# Markers that name a changed net alone are counted and left.

source $::env(RAST_FLOW_DIR)/rast.tcl
source $::env(RAST_FLOW_DIR)/eco_wires.tcl

set corner $::env(RAST_ECO_CORNER)
set output $::env(RAST_ECO_OUT)
set result $::env(RAST_ECO_RESULT)
set release_file $::env(RAST_ECO_ROUTE).release
set report $::env(RAST_ECO_REPORTS)/eco_${corner}_full_check.rpt
set rounds [rast::setting RAST_ECO_CHECK_ROUNDS 2]
file delete $report

proc eco::note {text} {
    puts "eco $::corner: $text"
}

foreach file [list $output $result $::env(RAST_ECO_ROUTE)] {
    if {![file exists $file]} {
        error "eco $corner: $file is missing for the full check"
    }
}
read_db $output
set block [ord::get_db_block]

set channel [open $::env(RAST_ECO_ROUTE)]
set changed_names [dict get [read $channel] nets]
close $channel
set released {}
if {[file exists $release_file]} {
    set channel [open $release_file]
    set released [split [string trim [read $channel]] "\n"]
    close $channel
}
set changed [dict create]
foreach name [concat $changed_names {*}$released] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco $corner: changed net $name is not in $output"
    }
    if {[$net getWire] eq "NULL"} {
        error "eco $corner: changed net $name has no wire in $output"
    }
    dict set changed $name $net
}

# Squares of RAST_ECO_CHECK_TILE um that hold a changed net's wire,
# overlapping by 1 um. The checker on the whole of M25's final ECO database
# took 35 GB; 12 squares of 40 um took 165 s and 8.9 GB there. A marker found
# in two squares is counted once.
set tile [rast::dbu_of [rast::setting RAST_ECO_CHECK_TILE 40]]
set overlap [rast::dbu_of 1]
set boxes {}
dict for {name net} $changed {
    lappend boxes [eco::bloat [eco::wire_box [$net getWire]] $overlap]
}
lassign [rast::die] die_x0 die_y0 die_x1 die_y1
set seen [dict create]
set squares 0
for {set x $die_x0} {$x < $die_x1} {incr x $tile} {
    for {set y $die_y0} {$y < $die_y1} {incr y $tile} {
        set box [list [expr {max($x - $overlap, $die_x0)}] [expr {max($y - $overlap, $die_y0)}] \
            [expr {min($x + $tile + $overlap, $die_x1)}] [expr {min($y + $tile + $overlap, $die_y1)}]]
        if {![eco::overlaps $box $boxes]} {
            continue
        }
        incr squares
        set part $report.square
        file delete $part
        drt::check_drc -box $box -output_file $part
        if {![file exists $part]} {
            error "eco $corner: the full checker wrote no report for the square at $box"
        }
        set channel [open $part]
        set text [read $channel]
        close $channel
        file delete $part
        set found [regexp -all -inline {violation type: [^\n]*\n(?:\t[^\n]*(?:\n|$))*} $text]
        if {[llength $found] != [regexp -all {violation type:} $text]} {
            error "eco $corner: [regexp -all {violation type:} $text] markers in the square at $box, [llength $found] parsed"
        }
        foreach marker $found {
            dict set seen [string trimright $marker "\n"] 1
        }
    }
}

set crossing {}
set alone 0
set release {}
dict for {marker -} $seen {
    if {![regexp {^violation type: ([^\n]*)\n\tsrcs:([^\n]*)\n\tbbox = ([^\n]*)$} $marker - type sources where]} {
        error "eco $corner: unparsed marker of the full checker: $marker"
    }
    set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
    if {![llength [lmap name $names {expr {[dict exists $changed $name] ? 1 : [continue]}}]]} {
        continue
    }
    if {[llength $names] < 2} {
        incr alone
        continue
    }
    lappend crossing [list $type $names $where]
    foreach name $names {
        set net [$block findNet $name]
        if {[dict exists $changed $name] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {$name ni $release} {
            lappend release $name
        }
    }
}

set channel [open $report w]
foreach marker $crossing {
    puts $channel [join $marker "\t"]
}
close $channel
eco::note "full check: $squares squares of [rast::microns $tile] um, [dict size $seen] markers,\
    [llength $crossing] between a changed net and another, $alone on a changed net alone"
foreach marker $crossing {
    eco::note "full check: [lindex $marker 0] between [join [lindex $marker 1] { and }] at [lindex $marker 2]"
}
if {[llength $crossing] && [llength $release] && [llength $released] < $rounds} {
    set channel [open $release_file a]
    puts $channel $release
    close $channel
    eco::note "full check: [join $release { and }] routed again in a new session"
    exit 4
}
foreach marker $crossing {
    eco::note "full check: [lindex $marker 0] at [lindex $marker 2] left for sign-off"
}
set channel [open $result a]
puts $channel "full check: [llength $crossing] markers between a changed net and another, after [llength $released] sessions more"
close $channel
