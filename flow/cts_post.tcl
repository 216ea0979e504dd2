# Macro clock taps, then timing repair against the built tree
source $::env(RAST_FLOW_DIR)/rast.tcl

set block [rast::block]

# A dummy load of the clock tree drives nothing
proc rast::is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Far leaf buffers
# The tree builder can leave a leaf buffer at its branch point, away from
# the flip-flops that it drives: in run M24 clkbuf_4_15__f of the raster
# sample stage's gated tree stood 57 um from the middle of its 15 flops,
# and 25 flops saw up to 77 ps of clock slew at TT. A leaf buffer farther
# than RAST_CLOCK_SINK_REACH from the middle of its flip-flops moves there,
# with the dummy loads that the builder hung on it, and is legalized with
# the macro clock taps.
set sink_reach [rast::dbu_of [rast::setting RAST_CLOCK_SINK_REACH 30]]
set moved_buffers 0
set flop_leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {![$iterm isInputSignal]} {
            continue
        } elseif {[rast::is_scan_flop $inst]} {
            lappend sinks $inst
        } elseif {[rast::is_dummy_load $inst]} {
            lappend dummies $inst
        } else {
            incr other
        }
    }
    if {$driver eq "" || [llength $sinks] == 0 || $other > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    dict set flop_leaves $net 1
    set sum_x 0
    set sum_y 0
    foreach inst $sinks {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle_x [expr {$sum_x / [llength $sinks]}]
    set middle_y [expr {$sum_y / [llength $sinks]}]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance <= $sink_reach} {
        continue
    }
    foreach inst [list $driver {*}$dummies] {
        $inst setLocation $middle_x $middle_y
    }
    incr moved_buffers
    utl::info FLW 949 [format "%s moved %.1f um to the middle of its %d flops" \
        [$driver getName] [rast::microns $distance] [llength $sinks]]
}
utl::info FLW 950 "$moved_buffers leaf buffers moved to their flops"

# Far sinks
# The tree builder can also leave one flip-flop on a leaf far from it: in
# run M19 u_blend/port_beat[143] hung on a port_clk leaf 107 um away, with
# 133 ps of clock slew at TT, while three leaves of the same tree stood
# within 5 um. A sink farther than RAST_CLOCK_SINK_REACH from its leaf
# buffer moves to the nearest leaf of the same tree. A leaf drives only
# flip-flops and dummy loads, and is named clknet_leaf_N_ROOT, or
# clknet_L_N__leaf_ROOT where a branch of the tree ends at level L.
set leaves [dict create]
foreach net [dict keys $flop_leaves] {
    if {![regexp {^clknet_(?:leaf_[0-9]+|[0-9_]+_leaf)_(.*)$} [$net getName] -> root]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaves $root [list $net {*}[[$iterm getInst] getLocation]]
        }
    }
}
set moved_sinks 0
dict for {root nets} $leaves {
    foreach leaf $nets {
        lassign $leaf net leaf_x leaf_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![rast::is_scan_flop [$iterm getInst]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $sink_reach} {
                continue
            }
            set nearest [lindex [lsort -integer -index 1 [lmap other $nets {
                lassign $other other_net other_x other_y
                list $other_net [expr {abs($x - $other_x) + abs($y - $other_y)}]
            }]] 0]
            $iterm disconnect
            $iterm connect [lindex $nearest 0]
            incr moved_sinks
            utl::info FLW 938 [format "%s moved from %s to %s, %.1f um from its buffer" \
                [[$iterm getInst] getName] [$net getName] [[lindex $nearest 0] getName] [rast::microns [lindex $nearest 1]]]
        }
    }
}
utl::info FLW 939 "$moved_sinks clock sinks moved to a nearer leaf"

# Port budgets count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Latest clock arrival (ps) at a pin, over the corners. Timing must be
# up to date, since the path iterator does not start a search.
proc rast::arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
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

proc rast::pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Nets of the free tree, reached from the clock port through buffers only.
# A tap behind a clock gate would stop the macro's clock with the gate.
set free_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend free_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Candidate taps: free nets driven by a buffer, with the mean clock arrival
# at their loads and the place of their driver
set taps {}
foreach net $free_nets {
    set driver ""
    set load_arrivals {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set arrival [rast::arrival $name]
            if {$arrival ne ""} {
                lappend load_arrivals $arrival
            }
        }
    }
    if {$driver eq "" || [llength $load_arrivals] == 0} {
        continue
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$load_arrivals] / [llength $load_arrivals]}]
    set points [lmap iterm [$net getITerms] {rast::pin_xy $iterm}]
    lappend taps [list $net $mean $points]
}
utl::info FLW 934 "[llength $taps] nets of the tree can serve as taps"

# A tap's cost is its arrival error plus 0.1 ps a micron of distance, so
# that of two taps with about the right arrival the nearer one wins. The
# distance is taken to the net's nearest pin, not to its driver, because a
# leaf net can reach past a macro from a driver far away, and with the
# driver's place alone some macros found only trunk nets 100 ps early
# (run M8).
proc rast::choose_tap {taps x y reach wanted {tried {}}} {
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival points
        if {$net in $tried} {
            continue
        }
        set distance [tcl::mathfunc::min {*}[lmap point $points {
            expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
        }]]
        if {$distance > $reach} {
            continue
        }
        set cost [expr {abs($arrival - $wanted) + 0.1 * [rast::microns $distance]}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

# Early launch
# The raster setup's pass flip-flop selects 756 operand bits through about
# 150 ps of buffers, and the start registers that it feeds sit behind the
# setup gate, on a branch that leaves the free tree at the clock port. The
# 5% derate then falls on both clock paths whole. In run M20 these paths
# missed setup at SS by 15.6 ps on extracted wires. Each flip-flop named in
# RAST_CLOCK_EARLY_SINKS moves to the free net within its leaf's reach whose
# loads see the clock about RAST_CLOCK_EARLY_LEAD ps before its own pin. It
# stays between the macro taps and the latest flop, so skew does not grow.
set early_lead [rast::setting RAST_CLOCK_EARLY_LEAD 0]
foreach name [rast::setting RAST_CLOCK_EARLY_SINKS {}] {
    set cells [get_cells -quiet "${name}\$*"]
    if {[llength $cells] != 1 || ![rast::is_scan_flop [set inst [$block findInst [get_full_name $cells]]]]} {
        utl::error FLW 946 "RAST_CLOCK_EARLY_SINKS names $name, which is not one scan flip-flop"
    }
    set iterm [$inst findITerm CLK]
    set arrival [rast::arrival "[$inst getName]/CLK"]
    lassign [$inst getLocation] x y
    set tap [rast::choose_tap $taps $x $y $sink_reach [expr {$arrival - $early_lead}] [list [$iterm getNet]]]
    if {$tap eq ""} {
        utl::error FLW 947 "no free clock net near [$inst getName]"
    }
    lassign $tap net tap_arrival
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 948 [format "%s moved from %s (%.1f ps) to %s, whose loads see %.1f ps" \
        [$inst getName] [$old_net getName] $arrival [$net getName] $tap_arrival]
}
estimate_parasitics -placement

# Flop arrivals
report_worst_slack -max
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $rast::macro_master} {
        continue
    }
    set arrival [rast::arrival [get_full_name $pin]]
    if {$arrival eq ""} {
        utl::error FLW 932 "[get_full_name $pin] has no clock arrival"
    }
    lappend flop_arrivals $arrival
}
set flop_count [llength $flop_arrivals]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / $flop_count}]
set flop_latest [tcl::mathfunc::max {*}$flop_arrivals]
set lead [rast::setting RAST_MACRO_CLOCK_TREE_LEAD [rast::setting RAST_MACRO_CLOCK_LEAD 72]]
set target [expr {$flop_latest - $lead}]
utl::info FLW 933 [format "%d flops, clock arrival mean %.1f ps, latest %.1f ps, macro target %.1f ps" \
    $flop_count $flop_mean $flop_latest $target]

# Each macro gets a buffer beside its clock pins, since the two pins load a
# net with 50 fF. The buffer's input goes on the free net, driven from near
# the macro, whose loads see the target arrival less the buffer's own delay.
# Two more rounds correct that delay for each macro from its measured value.
set reach [rast::dbu_of [rast::setting RAST_MACRO_CLOCK_REACH 30]]
set halo [rast::dbu_of [expr {[rast::setting RAST_HALO_PINS 2] + 0.5}]]
set tap_master [[ord::get_db] findMaster [rast::setting RAST_MACRO_CLOCK_BUFFER BUFx12_ASAP7_75t_SL]]

set macros {}
foreach unit {u_depth u_blend} {
    foreach inst [rast::wall $unit] {
        lappend macros $inst
    }
}

set index 0
foreach inst $macros {
    lassign [rast::pin_xy [$inst findITerm wclk]] x y
    lassign [rast::box $inst] x0 y0 x1 y1
    if {abs($x - $x0) < abs($x - $x1)} {
        set buffer_x [expr {$x0 - $halo - [$tap_master getWidth]}]
    } else {
        set buffer_x [expr {$x1 + $halo}]
    }
    set buffer [odb::dbInst_create $block $tap_master "rast_macro_clock_tap_$index"]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "rast_macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach name {wclk rclk} {
        [$inst findITerm $name] connect $net
    }
    dict set tap_buffer $inst $buffer
    dict set buffer_delay $inst [rast::setting RAST_MACRO_CLOCK_BUFFER_DELAY 30]
    dict set trials $inst {}
    incr index
}
detailed_placement

# The buffer's delay depends on the wire to the tap, so a guess can land a
# macro far from its target. Every round tries a new tap for each macro, and
# each macro keeps the tap that came nearest the target.
set rounds [rast::setting RAST_MACRO_CLOCK_ROUNDS 4]
for {set round 0} {$round <= $rounds} {incr round} {
    foreach inst $macros {
        if {$round < $rounds} {
            lassign [rast::pin_xy [$inst findITerm wclk]] x y
            set wanted [expr {$target - [dict get $buffer_delay $inst]}]
            set tap [rast::choose_tap $taps $x $y $reach $wanted [lmap trial [dict get $trials $inst] {lindex $trial 1 0}]]
            if {$tap eq ""} {
                utl::error FLW 935 "no clock tap near [$inst getName]"
            }
        } else {
            set tap [lindex [lsort -real -index 0 [dict get $trials $inst]] 0 1]
        }
        set input [[dict get $tap_buffer $inst] findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $tap 0]
        dict set chosen $inst $tap
    }
    estimate_parasitics -placement
    report_worst_slack -max
    foreach inst $macros {
        set arrival [rast::arrival "[$inst getName]/wclk"]
        if {$arrival eq ""} {
            utl::error FLW 936 "[$inst getName]/wclk has no clock arrival after tapping"
        }
        set tap [dict get $chosen $inst]
        dict set buffer_delay $inst [expr {$arrival - [lindex $tap 1]}]
        if {$round < $rounds} {
            dict lappend trials $inst [list [expr {abs($arrival - $target)}] $tap]
        }
    }
}

foreach inst $macros {
    lassign [dict get $chosen $inst] net tap_arrival
    foreach name {wclk rclk} {
        set arrival [rast::arrival "[$inst getName]/$name"]
        utl::info FLW 937 [format "%s/%s: clock arrival %.1f ps, %.1f ps from the flop mean (tap %s, loads at %.1f ps, %s)" \
            [$inst getName] $name $arrival [expr {$arrival - $flop_mean}] [$net getName] $tap_arrival \
            [[[dict get $tap_buffer $inst] getMaster] getName]]
    }
}
global_connect

# Setup and hold repair with the tree in place
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
