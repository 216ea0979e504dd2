# Floorplan, pin and scan targets of a placed database (RAST_DB); exit 1 on any violation

set root [file normalize [file join [file dirname [info script]] ..]]

# Flow settings, from the design configuration unless the environment has them
set config [open $root/flow/config.mk]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(RAST_[A-Z_]+|MAX_ROUTING_LAYER)\s*=\s*([^$]*)$} $line -> name value]} {
        if {![info exists ::env($name)]} {
            set ::env($name) [string trim $value]
        }
    }
}
close $config
set ::env(RAST_FLOW_DIR) $root/flow
if {![info exists ::env(RAST_PIN_ORDER)]} {
    set ::env(RAST_PIN_ORDER) $root/flow/moraine_rast.pins
}
source $root/flow/rast.tcl

read_db $::env(RAST_DB)
set block [rast::block]
set tech [ord::get_db_tech]

set violations 0
proc violation {text} {
    global violations
    puts "VIOLATION: $text"
    incr violations
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

lassign [rast::core] core_x0 core_y0 core_x1 core_y1
lassign [rast::die] die_x0 die_y0 die_x1 die_y1

# Outline
set aspect [expr {double($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
set planned [rast::setting RAST_DIE_ASPECT 1.5]
if {abs($aspect / $planned - 1) > 0.001} {
    violation [format "die height/width is %.4f, planned %.2f within 0.1%%" $aspect $planned]
}

# Macro walls
set edges {}
foreach {unit orient} {u_depth MY u_blend R0} {
    set macros [rast::wall $unit]
    if {[llength $macros] != 4} {
        violation "$unit has [llength $macros] macros in its wall, planned 4"
        continue
    }
    set previous ""
    foreach inst $macros {
        lassign [rast::box $inst] x0 y0 x1 y1
        if {[$inst getOrient] ne $orient} {
            violation "[$inst getName] is [$inst getOrient], planned $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            violation "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {$previous ne ""} {
            lassign $previous px0 py0 px1 py1
            if {$x0 != $px0 || $x1 != $px1} {
                violation "[$inst getName] is not in line with the macro above it"
            }
            if {$y1 != $py0} {
                violation "[$inst getName] does not abut the macro above it (pixel order north to south)"
            }
        }
        set previous [list $x0 $y0 $x1 $y1]
    }
    # A wall ends on the last M4 track inside the core edge
    lassign [rast::wall_box $unit] x0 y0 x1 y1
    set track [rast::dbu_of 0.048]
    if {$y1 <= $core_y1 && $core_y1 - $y1 < $track} {
        dict set edges $unit north
    } elseif {$y0 >= $core_y0 && $y0 - $core_y0 < $track} {
        dict set edges $unit south
    } else {
        violation "$unit wall is within one M4 track of neither the north nor the south core edge"
    }
}
if {[dict size $edges] == 2 && [dict get $edges u_depth] ne [dict get $edges u_blend]} {
    violation "the walls are flush with different edges"
}
if {[llength [rast::wall u_depth]] && [llength [rast::wall u_blend]]} {
    if {[lindex [rast::wall_box u_depth] 2] >= [lindex [rast::wall_box u_blend] 0]} {
        violation "the depth wall is not west of the color wall"
    }
}

# Keep-outs: a halo on every macro, and no standard cell in the pin-side or
# back keep-out
set back [rast::dbu_of [rast::setting RAST_HALO_BACK 1]]
set pins [rast::dbu_of [rast::setting RAST_HALO_PINS 2]]
set keepouts {}
foreach {unit pin_side} {u_depth east u_blend west} {
    foreach inst [rast::wall $unit] {
        if {[$inst getHalo] eq "NULL"} {
            violation "[$inst getName] has no halo"
        }
        lassign [rast::box $inst] x0 y0 x1 y1
        if {$pin_side eq "east"} {
            lappend keepouts [list [$inst getName] [list [expr {$x0 - $back}] $y0 [expr {$x1 + $pins}] $y1]]
        } else {
            lappend keepouts [list [$inst getName] [list [expr {$x0 - $pins}] $y0 [expr {$x1 + $back}] $y1]]
        }
    }
}
foreach keepout $keepouts {
    lassign $keepout name box
    lassign $box x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {![$blockage isSoft] && [$bbox xMin] <= $x0 && [$bbox xMax] >= $x1 && [$bbox yMin] <= $y0 && [$bbox yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        violation "no hard placement blockage covers the keep-out of $name"
    }
}

# Utilization by region
set regions [rast::regions]
set area [dict create west 0.0 center 0.0 east 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    lassign [rast::box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach keepout $keepouts {
        if {[inside [lindex $keepout 1] $x $y]} {
            violation "[$inst getName] lies in the keep-out of [lindex $keepout 0]"
        }
    }
    dict for {region box} $regions {
        if {[inside $box $x $y]} {
            dict set area $region [expr {[dict get $area $region] + double($x1 - $x0) * ($y1 - $y0)}]
        }
    }
}
dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set fill [expr {[dict get $area $region] / (double($x1 - $x0) * ($y1 - $y0))}]
    set name RAST_CHECK_[string toupper $region]_FILL
    lassign [rast::setting $name "0 1"] low high
    puts [format "%-6s %6.1f um wide, %5.1f %% filled (bounds %s)" $region [rast::microns [expr {$x1 - $x0}]] [expr {100 * $fill}] "$low..$high"]
    if {$fill < $low || $fill > $high} {
        violation [format "%s region is %.1f %% filled, bounds %.0f to %.0f %%" $region [expr {100 * $fill}] [expr {100 * $low}] [expr {100 * $high}]]
    }
}

# Pins against the pin-order file
set listed {}
foreach group [rast::pin_groups $::env(RAST_PIN_ORDER)] {
    lassign $group edge layer span ports
    lassign [rast::span $span] low high
    set last ""
    foreach port $ports {
        dict set listed $port 1
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            violation "$port is in the pin-order file but not in the design"
            continue
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            violation "$port has [llength $bpins] pins"
            continue
        }
        set boxes [[lindex $bpins 0] getBoxes]
        set box [lindex $boxes 0]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[[$box getTechLayer] getName] ne $layer} {
            violation "$port is on [[$box getTechLayer] getName], planned $layer"
        }
        set side [expr {$x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : $y1 == $die_y1 ? "north" : $y0 == $die_y0 ? "south" : "inside"}]
        if {$side ne $edge} {
            violation "$port is on the $side edge, planned $edge"
            continue
        }
        set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        if {$along < $low || $along > $high} {
            violation "$port lies outside its span $span"
        }
        if {$last ne "" && ($edge in {west east} ? $along >= $last : $along <= $last)} {
            violation "$port is out of order on the $edge edge"
        }
        set last $along
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        violation "[$bterm getName] is not in the pin-order file"
    }
}

# Chain pins meet those of the abutted neighbours
foreach bterm [$block getBTerms] {
    if {![regexp {^chain_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set partner [$block findBTerm "chain_out\[$bit\]"]
    if {$partner eq "NULL"} {
        violation "chain_out\[$bit\] is missing"
        continue
    }
    set north [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set south [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
    if {[$north xMin] != [$south xMin] || [$north xMax] != [$south xMax]} {
        violation "chain_in\[$bit\] and chain_out\[$bit\] differ in x or width"
    }
    if {[$north yMax] != $die_y1 || [$south yMin] != $die_y0} {
        violation "chain_in\[$bit\] or chain_out\[$bit\] does not reach the die edge"
    }
}

# Scan chains, traced from scan_in through SI and QN to scan_out
set chains [rast::setting RAST_SCAN_CHAINS 16]
set seen {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [rast::port_net "scan_in\[$chain\]"]
    set length 0
    set last ""
    while 1 {
        set loads [rast::scan_loads $net]
        if {[llength $loads] != 1} {
            violation "scan chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                violation "scan chain $chain ends on [$load getName]"
            }
            break
        }
        set last [$load getInst]
        if {[dict exists $seen [$last getName]]} {
            violation "[$last getName] is on two scan chains or a loop"
            break
        }
        dict set seen [$last getName] 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {$last ne "" && [string match u_reset_sync/first_stage* [$last getName]]} {
        violation "scan chain $chain ends on the reset synchronizer's first stage"
    }
    lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[rast::is_scan_flop $inst]} {
        incr flops
        if {![dict exists $seen [$inst getName]]} {
            violation "[$inst getName] is on no scan chain"
        }
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        violation "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
}
puts "scan   $chains chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $flops scan flops"

# A buffer of its own at every scan port
set buffered 0
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set terms [lmap iterm [[rast::port_net $port] getITerms] {$iterm getInst}]
        if {[llength $terms] != 1 || ![rast::is_repeater [lindex $terms 0]]} {
            violation "$port has no port buffer of its own ([llength $terms] cells on its net)"
        } else {
            incr buffered
        }
    }
}
puts "scan   $buffered of [expr {2 * $chains}] scan ports have a port buffer of their own"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    violation "scan chains are unbalanced: $lengths"
}

# Spare groups and the reserved pins
source $root/scripts/spare_checks.tcl

# Signals on M1 to M7: the flow's limit, the pins and any routed wire
set top [$tech findLayer M7]
set limit [$tech findLayer [rast::setting MAX_ROUTING_LAYER M7]]
if {$limit eq "NULL" || [$limit getRoutingLevel] > [$top getRoutingLevel]} {
    violation "the flow routes signals up to [rast::setting MAX_ROUTING_LAYER], above M7"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 4 || $level > 7} {
                violation "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
            violation "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

if {$violations} {
    puts "check_floorplan: $violations violations"
    exit 1
}
puts "check_floorplan: clean"
