# Shared queries of the Moraine-RAST flow hooks and checks

namespace eval rast {
    variable macro_master fakeregfile_128x64
    variable scan_master_pattern {^SDFHx[0-9]+_ASAP7_75t_[LRS]+$}
    # Spare kinds, their cells and the tie on their inputs
    variable spare_kinds {
        nand2 NAND2x1_ASAP7_75t_L low
        nor2 NOR2x1_ASAP7_75t_L high
        inv INVx1_ASAP7_75t_L low
        buf BUFx2_ASAP7_75t_L low
        aoi22 AOI22x1_ASAP7_75t_L low
        oai22 OAI22x1_ASAP7_75t_L high
        mux AO22x1_ASAP7_75t_L low
        flop SDFHx1_ASAP7_75t_L low
    }
    variable tie_masters {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}
}

proc rast::setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc rast::block {} {
    return [ord::get_db_block]
}

proc rast::dbu {} {
    return [[rast::block] getDbUnitsPerMicron]
}

proc rast::dbu_of {microns} {
    return [expr {round($microns * [rast::dbu])}]
}

proc rast::microns {dbu} {
    return [expr {double($dbu) / [rast::dbu]}]
}

# Macros of u_depth or u_blend, pixel 0 first
proc rast::wall {unit} {
    variable macro_master
    set found {}
    foreach inst [[rast::block] getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} {
            continue
        }
        set pattern [format {^%s/g_pixel\\?\[([0-9]+)\\?\]\.u_sram/u_macro$} $unit]
        if {[regexp $pattern [$inst getName] -> pixel]} {
            lappend found [list $pixel $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc rast::box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline of a wall of macros, in dbu
proc rast::wall_box {unit} {
    set boxes [lmap inst [rast::wall $unit] {rast::box $inst}]
    if {![llength $boxes]} {
        error "no $unit macros"
    }
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    return [list $x0 $y0 $x1 $y1]
}

proc rast::core {} {
    set core [[rast::block] getCoreArea]
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc rast::die {} {
    set die [[rast::block] getDieArea]
    return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# West column, center and east strip between the walls and their keep-outs
proc rast::regions {} {
    lassign [rast::core] core_x0 core_y0 core_x1 core_y1
    lassign [rast::wall_box u_depth] depth_x0 - depth_x1 -
    lassign [rast::wall_box u_blend] color_x0 - color_x1 -
    set back [rast::dbu_of [rast::setting RAST_HALO_BACK 1]]
    set pins [rast::dbu_of [rast::setting RAST_HALO_PINS 3]]
    return [dict create \
        west [list $core_x0 $core_y0 [expr {$depth_x0 - $back}] $core_y1] \
        center [list [expr {$depth_x1 + $pins}] $core_y0 [expr {$color_x0 - $pins}] $core_y1] \
        east [list [expr {$color_x1 + $back}] $core_y0 $core_x1 $core_y1]]
}

# Pin-order file: one group a line, "edge layer span port...".
# A bus written name[hi:lo] stands for its bits from hi down to lo.
proc rast::pin_groups {path} {
    set groups {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} {
            continue
        }
        set ports {}
        foreach word [lrange $line 3 end] {
            if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> name high low]} {
                set step [expr {$high >= $low ? -1 : 1}]
                for {set bit $high} {$bit != $low + $step} {incr bit $step} {
                    lappend ports "$name\[$bit\]"
                }
            } else {
                lappend ports $word
            }
        }
        lappend groups [list {*}[lrange $line 0 2] $ports]
    }
    close $channel
    return $groups
}

# Stretch of an edge, in dbu along it, that a span name stands for
proc rast::span {name} {
    lassign [rast::core] core_x0 core_y0 core_x1 core_y1
    set height [expr {$core_y1 - $core_y0}]
    switch -regexp -matchvar match -- $name {
        {^upper$} {
            return [list [expr {$core_y0 + round(0.55 * $height)}] $core_y1]
        }
        {^middle$} {
            return [list [expr {$core_y0 + round(0.45 * $height)}] [expr {$core_y0 + round(0.55 * $height)}]]
        }
        {^lower$} {
            return [list $core_y0 [expr {$core_y0 + round(0.45 * $height)}]]
        }
        {^slice([0-9]+)$} {
            set inst [lindex [rast::wall u_depth] [lindex $match 1]]
            lassign [rast::box $inst] - y0 - y1
            return [list $y0 $y1]
        }
        {^west$} {
            lassign [dict get [rast::regions] west] x0 - x1 -
            return [list $x0 $x1]
        }
    }
    error "unknown pin span $name"
}

proc rast::is_scan_flop {inst} {
    variable scan_master_pattern
    return [regexp $scan_master_pattern [[$inst getMaster] getName]]
}

proc rast::port_net {name} {
    set bterm [[rast::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Spare cells
proc rast::spares {} {
    return [lmap inst [[rast::block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set inst
    }]
}

# Buffers and inverters that port buffering and repair put on a scan path
proc rast::is_repeater {inst} {
    set signals [lmap term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
    }]
    return [expr {[llength $signals] == 2 && [[$inst getMaster] getType] eq "CORE"}]
}

proc rast::repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Output net of the port buffer on an input's net, else the net itself
proc rast::buffered_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [rast::is_repeater $inst]} {
            return [[rast::repeater_output $inst] getNet]
        }
    }
    return $net
}

# Scan inputs and the scan_out port that a net reaches through repeaters
proc rast::scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[rast::is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[rast::is_repeater $inst]} {
                lappend nets [[rast::repeater_output $inst] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# Worst setup paths, one an endpoint, with the number of cells on each
proc rast::worst_paths {count} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set depth [dict size $cells]
        foreach point [list $start $end] {
            if {[llength [get_pins -quiet $point]] && [dict exists $cells [get_full_name [get_cells -of_objects [get_pins $point]]]]} {
                incr depth -1
            }
        }
        lappend rows [list [get_property $path_end slack] $depth $start $end]
    }
    return $rows
}

# Cells by top-level instance, and the share of each threshold voltage
proc rast::cell_counts {} {
    set units {}
    set flavors {}
    set total 0
    foreach inst [[rast::block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [[$inst getMaster] isFiller]} {
            continue
        }
        set name [$inst getName]
        set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
        dict incr units $unit
        regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
        if {[info exists flavor]} {
            dict incr flavors $flavor
            unset flavor
        }
        incr total
    }
    return [list $total $units $flavors]
}
