# Post-route ECO round at one corner of the routed block

source $::env(RAST_FLOW_DIR)/rast.tcl

set corner $::env(RAST_ECO_CORNER)
set input $::env(RAST_ECO_IN)
set output $::env(RAST_ECO_OUT)
set result $::env(RAST_ECO_RESULT)
set unrouted $::env(RAST_ECO_UNROUTED)
set plan $::env(RAST_ECO_ROUTE)
file delete -force $output $result $unrouted $plan

# One corner per session, as at sign-off. With both corners loaded the SDC
# picks another reference register for the port delays, and input hold came
# out up to 30 ps away from sign-off's, in either direction.
define_corners $corner
foreach library $::env(RAST_ECO_LIBS) {
    read_liberty -corner $corner $library
}
read_db $input
source $::env(RAST_ECO_PLATFORM)/setRC.tcl
set_dont_use $::env(RAST_ECO_DONT_USE)

# Parasitics and constraints
# The SDC measures the clock tree for its port delays, so the parasitics go
# in first, as at sign-off.
read_spef $::env(RAST_ECO_SPEF)
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]

namespace eval eco {}

proc eco::note {text} {
    puts "eco $::corner: $text"
}

proc eco::violators {side limit} {
    set ends [find_timing_paths -path_delay $side -slack_max $limit \
        -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    return [lmap end $ends {
        list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
    }]
}

# Placement before any change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Macro clock taps, trimmed on the extracted wires at the slow corner
# The tree stage aims every tap RAST_MACRO_CLOCK_LEAD ahead of the latest
# flop, on estimated wires and in steps of a buffer stage. Skew over all
# sinks is the latest flop less the earliest macro, so a tap that lands more
# than RAST_ECO_TAP_EARLY ahead of its target is slowed here. The tap buffers
# come in drive and Vt steps of 8 to 10 ps, and the fastest that keeps the
# tap no earlier than allowed is taken, within a clock slew limit at the
# macro pins. The hold round after this one repairs the macro inputs.
set trimmed {}
if {$corner ne $::env(RAST_ECO_HOLD_CORNER)} {
    proc eco::clock_arrival {pin} {
        set arrival ""
        foreach vertex [$pin vertices] {
            set iterator [$vertex path_iterator rise max]
            while {[$iterator has_next]} {
                set value [sta::time_sta_ui [[$iterator next] arrival]]
                if {$arrival eq "" || $value > $arrival} {
                    set arrival $value
                }
            }
            $iterator finish
        }
        return $arrival
    }
    report_worst_slack -max
    set latest ""
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $rast::macro_master} {
            continue
        }
        set arrival [eco::clock_arrival $pin]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    set target [expr {$latest - [rast::setting RAST_MACRO_CLOCK_LEAD 72]}]
    set early [rast::setting RAST_ECO_TAP_EARLY 3]
    set slew_limit [rast::setting RAST_ECO_TAP_SLEW 65]
    eco::note [format "latest flop clock arrival %.1f ps, macro tap target %.1f ps" $latest $target]
    foreach tap [$block getInsts] {
        if {![string match rast_macro_clock_tap_* [$tap getName]]} {
            continue
        }
        set pins {}
        foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        # The path iterator starts no search, so timing is brought up to
        # date first
        set measure {worst_slack -max; tcl::mathfunc::max {*}[lmap pin $pins {eco::clock_arrival $pin}]}
        set slew {tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]}
        set error [expr {[eval $measure] - $target}]
        if {$error >= -$early} {
            eco::note [format "%s %.1f ps from its target, kept" [$tap getName] $error]
            continue
        }
        set original [[$tap getMaster] getName]
        set best $original
        set best_error $error
        foreach candidate [rast::setting RAST_ECO_TAP_MASTERS] {
            $tap swapMaster [[ord::get_db] findMaster $candidate]
            set trial [expr {[eval $measure] - $target}]
            if {[eval $slew] > $slew_limit} {
                continue
            }
            if {($best_error < -$early && $trial > $best_error) || ($trial >= -$early && $trial < $best_error)} {
                set best $candidate
                set best_error $trial
            }
        }
        $tap swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $original} {
            lappend trimmed [$tap getName]
        }
        eco::note [format "%s %.1f ps from its target, %s %.1f ps as %s" [$tap getName] $error \
            [expr {$best eq $original ? "kept at" : "now"}] $best_error $best]
    }
}

# Work at this corner
eco::note [format "setup WNS %.1f ps, hold WNS %.1f ps, slew %d, cap %d" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
if {$corner eq $::env(RAST_ECO_HOLD_CORNER)} {
    # Wires routed again beside the new cells move hold at other endpoints
    # a little (5.94 ps at a macro input after run P13b's round), so the
    # round repairs to an allowance above the margin that its result must keep.
    set hold_margin [expr {[rast::setting RAST_ECO_HOLD_MARGIN 6] + [rast::setting RAST_ECO_HOLD_ALLOWANCE 1]}]
    set failing [eco::violators min $hold_margin]
    set work [llength $failing]
    foreach end [lrange $failing 0 9] {
        eco::note [format "hold %.1f ps at %s" [lindex $end 1] [lindex $end 0]]
    }
} else {
    set setup_margin [rast::setting RAST_ECO_SETUP_MARGIN 0]
    set setup_target [rast::setting RAST_ECO_SETUP_TARGET 11]
    set slew_margin [rast::setting RAST_ECO_SLEW_MARGIN 0]
    set work [expr {[worst_slack -max] < $setup_target || [sta::max_slew_violation_count]
        || [sta::max_capacitance_violation_count] || [llength $trimmed]}]
}

if {!$work} {
    eco::note "nothing to repair, the database passes through unchanged"
    file copy -force $input $output
    set channel [open $result w]
    puts $channel "unchanged"
    close $channel
    exit
}

# Filler cells
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers} {
    eco::note "$fillers filler cells removed, the final stage fills again"
    remove_fillers
}

# Repair
set_global_routing_layer_adjustment $::env(RAST_ECO_SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(RAST_ECO_SIGNAL_LAYERS) -clock $::env(RAST_ECO_CLOCK_LAYERS)
global_route -start_incremental

if {$corner eq $::env(RAST_ECO_HOLD_CORNER)} {
    repair_timing -hold -hold_margin $hold_margin -verbose

    # repair_timing can leave a few endpoints short of the margin (RSZ-0064).
    # Each of them gets a delay cell of its own in front of the endpoint pin.
    set delay_cell [rast::setting RAST_ECO_DELAY_CELL BUFx2_ASAP7_75t_R]
    set count 0
    foreach end [eco::violators min $hold_margin] {
        set pin [get_pins -quiet [lindex $end 0]]
        if {![llength $pin]} {
            eco::note "hold endpoint [lindex $end 0] is a port and is left alone"
            continue
        }
        incr count
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        eco::note "delay cell eco_hold_$count in front of [lindex $end 0]"
    }
} else {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
    repair_timing -setup -setup_margin $setup_margin -verbose
}

# Changed cells
# A swap to another Vt of the same cell keeps footprint, pins and wires, so
# only new and resized cells are legalized and rerouted.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    set original [lindex [dict get $before $name] 0]
    if {$original eq $master} {
        continue
    }
    if {[regsub {_ASAP7_75t_[A-Z]+$} $original {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
        incr swapped
    } else {
        lappend changed $inst
    }
}
eco::note "[llength $changed] new or resized cells, $swapped Vt swaps"

# Legalize only the changed cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        incr moved
        eco::note "moved [$inst getName]"
    }
}
eco::note "$moved cells of the routed database moved, [llength $changed] changed cells legalized"

# Nets to route again
set reroute [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}

# Signal wires over the changed cells
# A new cell can land under other nets' M1 to M3 wires, and its pins then
# have no clean access while those wires stay (79 hold cells at the depth
# macro pins left five shorts on M2 that 20 router iterations did not
# clear). Those wires are routed again with the changed nets, as the 1.2.1
# fix did over its spares. Clock wires stay.
proc eco::segments {wire} {
    set found {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last eq ""} {
                    lappend found [list $layer {*}$point {*}$point]
                } else {
                    lappend found [list $layer {*}$last {*}$point]
                }
                set last $point
            }
            6 - 7 {
                if {$last ne ""} {
                    lappend found [list $layer {*}$last {*}$last]
                }
            }
        }
    }
    return $found
}

set clearance [rast::dbu_of 0.1]
set boxes [lmap inst $changed {
    lassign [rast::box $inst] x0 y0 x1 y1
    list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]
set over 0
if {[llength $boxes]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"
                || [dict exists $reroute [$net getName]]} {
            continue
        }
        set hit 0
        foreach segment [eco::segments [$net getWire]] {
            lassign $segment layer u0 v0 u1 v1
            if {$layer ni {M1 M2 M3}} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {min($u0, $u1) <= $x1 && max($u0, $u1) >= $x0 && min($v0, $v1) <= $y1 && max($v0, $v1) >= $y0} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            dict set reroute [$net getName] $net
            incr over
        }
    }
}
eco::note "$over signal nets over the changed cells are routed again"
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set reroute [$net getName] $net
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco::note "[dict size $reroute] nets to route: [lsort [dict keys $reroute]]"

global_route -end_incremental
global_connect

# A cell changed inside the incremental global routing loses the wires of
# its nets, a Vt swap by repair_timing included, so any net left without a
# wire is routed again
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $reroute [$net getName]]
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set reroute [$net getName] $net
        incr unwired
    }
}
eco::note "$unwired more nets without a wire are routed again"

# Setup paths still below the target get their logic cells in SLVT, worst
# path first. A Vt swap keeps footprint, pins and wires, and outside the
# incremental global routing the wires stay.
if {$corner ne $::env(RAST_ECO_HOLD_CORNER)} {
    set setup_swaps 0
    for {set round 0} {$round < 10} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 -endpoint_path_count 1]
        if {![llength $paths]} {
            break
        }
        set progress 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {![llength $cell]} {
                    continue
                }
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL"} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master]} {
                    continue
                }
                if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
                    continue
                }
                set twin_master [[ord::get_db] findMaster $twin]
                if {$twin_master eq "NULL"} {
                    continue
                }
                $inst swapMaster $twin_master
                incr setup_swaps
                incr progress
            }
        }
        if {!$progress} {
            break
        }
    }
    eco::note [format "%d cells on setup paths swapped to SLVT, setup WNS now %.1f ps" $setup_swaps [worst_slack -max]]
}

# A round that only swapped Vt has nothing to route
if {![dict size $reroute]} {
    write_db $output
    set channel [open $result w]
    puts $channel "repaired: [llength $changed] cells, $swapped Vt swaps, [llength $trimmed] taps trimmed, 0 nets"
    close $channel
    eco::note "$swapped Vt swaps, [llength $trimmed] taps trimmed, nothing to route"
    exit
}

# Detailed routing runs in a session of its own, on this database
write_db $unrouted
set channel [open $plan w]
puts $channel [list cells [llength $changed] nets [lsort [dict keys $reroute]]]
close $channel
eco::note "[llength $changed] cells changed, [dict size $reroute] nets left for detailed routing"
