# Clock insertion delay and skew of RAST_DB at one corner (RAST_CLOCK_CORNER); exit 1 on any violation

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/rast.tcl

set corner [rast::setting RAST_CLOCK_CORNER]
set name "clock_report $corner"
set output [file normalize [rast::setting RAST_CLOCK_DIR $root/build/layout_checks/clock]]
proc give_up {text} {
    global name output corner
    puts "$name: $text"
    file mkdir $output
    set channel [open [file join $output clock_$corner.txt] w]
    puts $channel "$name: $text"
    close $channel
    exit 2
}

set database [rast::setting RAST_DB]
set libraries [rast::setting RAST_CLOCK_LIBS]
set macro_library [rast::setting RAST_CLOCK_MACRO_LIB]
set sdc [rast::setting RAST_SDC $root/constraints/moraine_rast.sdc]
set max_insertion [rast::setting RAST_CLOCK_MAX_INSERTION 350]
set max_skew [rast::setting RAST_CLOCK_MAX_SKEW 80]
set allow_ideal [rast::setting RAST_CLOCK_ALLOW_IDEAL 0]
set macro_clocks [rast::setting RAST_CLOCK_MACRO_PINS "rclk wclk"]
if {$corner ni {SS TT FF}} {
    give_up "RAST_CLOCK_CORNER is '$corner', not SS, TT or FF"
}
if {![llength $libraries]} {
    give_up "RAST_CLOCK_LIBS names no standard-cell Liberty"
}
foreach path [list $database $macro_library $sdc {*}$libraries] {
    if {$path eq "" || ![file readable $path]} {
        give_up "cannot read '$path'"
    }
}
foreach path $libraries {
    if {![string match *_${corner}_* [file tail $path]]} {
        give_up "[file tail $path] is not a $corner library"
    }
}

# Every line printed also goes to the corner's summary file
set violations 0
set summary {}
proc say {text} {
    global summary
    puts $text
    lappend summary $text
}
proc violation {text} {
    global violations
    say "VIOLATION: $text"
    incr violations
}

# Libraries first, so that time is in the standard cells' ps
# The ASAP7 Liberty has timing groups on output pins, which are harmless.
suppress_message STA 1212
foreach path $libraries {
    read_liberty $path
}
read_liberty $macro_library
read_db $database
set block [rast::block]
say "corner $corner, database $database, mode func"
say "libraries: [llength $libraries] standard-cell Liberty files at $corner, [file tail $macro_library] (the macro's only view)"

# Clock network in the database
set repeaters 0
set gates 0
set nets [list [rast::port_net clk]]
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[rast::is_repeater $inst]} {
            incr repeaters
            lappend nets [[rast::repeater_output $inst] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            incr gates
            lappend nets [[rast::repeater_output $inst] getNet]
        }
    }
}
set tree [expr {$repeaters > 0}]

# Parasitics
set routed 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    set rules [rast::setting RAST_RCX_RULES]
    if {$rules eq "" || ![file readable $rules]} {
        give_up "the database is routed, but the extraction rules '$rules' cannot be read"
    }
    # OpenRCX leaves its parasitics in the database, where timing does not
    # look, so they go through a SPEF. It also drops files in the working
    # folder, hence the change of folder.
    file mkdir $output
    set here [pwd]
    cd $output
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef [file join [pwd] clock_$corner.spef]
    write_spef $spef
    cd $here
    read_spef $spef
    file delete $spef
    say "parasitics: extracted with OpenRCX from the routed wires ($routed of $signal_nets signal nets routed, [file tail $rules])"
} else {
    set rc [rast::setting RAST_SET_RC]
    if {$rc eq "" || ![file readable $rc]} {
        give_up "the database is not routed, and the layer RC file '$rc' cannot be read"
    }
    source $rc
    # The flow estimates clock wires on the tree's own layer, so we do too
    set clock_layer [rast::setting RAST_CLOCK_WIRE_LAYER]
    if {$clock_layer eq ""} {
        foreach path [glob -nocomplain $root/flow/config*.mk] {
            set config [open $path]
            while {[gets $config line] >= 0} {
                regexp {^export\s+RAST_CLOCK_WIRE_LAYER\s*=\s*(\S+)} $line -> clock_layer
            }
            close $config
        }
    }
    if {$clock_layer ne ""} {
        set_wire_rc -clock -layer $clock_layer
    }
    estimate_parasitics -placement
    say "parasitics: estimated from placement (the database is not routed), layer RC from [file tail $rc],\
        clock wires [expr {$clock_layer eq {} ? {as the platform sets them} : "on $clock_layer"}]"
}

# Constraints
# The SDC asks whether a tree exists, so that its port budgets can refer
# to the mean arrival. Without a tree it must see an ideal clock.
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set ::clock_tree_built $tree
read_sdc $sdc
# Insertion and skew are compared with the tree's targets, which carry no OCV
# margin, so the SDC's derates are taken out again.
unset_timing_derate
if {$tree} {
    set_propagated_clock [all_clocks]
    say "clock: propagated through $repeaters buffers and inverters and $gates clock gates, late rising arrivals, OCV derates removed"
    say "clock: insertion counts from the clock edge at the clk port, through the SDC's driving cell"
} else {
    say "clock: IDEAL, not propagated, because the database has no clock tree (no buffer or inverter on clk, $gates clock gates), so the figures below are not insertion delays"
    if {$allow_ideal} {
        say "clock: ideal clock allowed for development (CLOCK_ALLOW_IDEAL)"
    } else {
        violation "the database has no clock tree, so the clock is ideal (make clock-report CLOCK_ALLOW_IDEAL=1 measures it anyway)"
    }
}

# Sinks: flip-flop and latch clock pins, and every clock pin of the macros
set db [ord::get_db]
set sinks [dict create flops {} macros {}]
foreach pin [all_registers -clock_pins] {
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master eq "NULL" || ![$master isBlock]} {
        dict lappend sinks flops $pin
    }
}
set macros 0
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        foreach clock $macro_clocks {
            set pin [get_pins -quiet "[$inst getName]/$clock"]
            if {$pin eq ""} {
                violation "[$inst getName] ([$master getName]) has no pin $clock"
            } else {
                dict lappend sinks macros $pin
            }
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
        incr registers
    }
}
set flop_count [llength [dict get $sinks flops]]
set macro_count [llength [dict get $sinks macros]]
if {$registers != $flop_count} {
    violation "the database has $registers flip-flops and latches, but timing finds $flop_count register clock pins"
}
say "sinks: $flop_count flip-flop and latch clock pins, $macros macros with $macro_count clock pins ([join $macro_clocks {, }])"
if {!$flop_count || !$macro_count} {
    violation "no flip-flop or no macro clock pin to measure"
}

# Arrivals
sta::find_timing_cmd 1
# A pin that clk does not reach still reads an arrival of 0, so the pin's
# clocks decide whether it is clocked.
set unclocked {}
set arrivals [dict create flops {} macros {}]
dict for {group pins} $sinks {
    foreach pin $pins {
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict lappend arrivals $group [list [get_property $pin arrival_max_rise] [get_full_name $pin] [get_property $pin arrival_min_rise]]
    }
}
foreach pin_name [lrange $unclocked 0 19] {
    violation "$pin_name has no arrival of clk"
}
if {[llength $unclocked] > 20} {
    violation "[expr {[llength $unclocked] - 20}] more sinks have no arrival of clk"
}

proc figures {entries} {
    set times [lmap entry $entries {lindex $entry 0}]
    if {![llength $times]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set all [concat [dict get $arrivals flops] [dict get $arrivals macros]]
foreach {label entries} [list "flip-flops" [dict get $arrivals flops] "macros" [dict get $arrivals macros] "all sinks" $all] {
    set values [figures $entries]
    if {![llength $values]} {
        say [format "insertion %-10s none measured" $label]
        continue
    }
    lassign $values low mean high
    say [format "insertion %-10s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps (limit %s)" \
        $label [llength $entries] $low $mean $high $max_insertion]
}
set values [figures $all]
if {[llength $values]} {
    lassign $values low mean high
    set skew [expr {$high - $low}]
    say [format "skew       %6.1f ps over all sinks, macros included (limit %s)" $skew $max_skew]
    set early [tcl::mathfunc::min {*}[lmap entry $all {lindex $entry 2}]]
    say [format "skew       %6.1f ps from the earliest early arrival (%.1f ps) to the latest late one, reported only" [expr {$high - $early}] $early]
    if {$high > $max_insertion} {
        violation [format "insertion reaches %.1f ps, above %s ps" $high $max_insertion]
    }
    if {$skew > $max_skew} {
        violation [format "skew is %.1f ps, above %s ps" $skew $max_skew]
    }
    set flop_values [figures [dict get $arrivals flops]]
    set macro_values [figures [dict get $arrivals macros]]
    if {[llength $flop_values] && [llength $macro_values]} {
        set flop_mean [lindex $flop_values 1]
        say [format "macros     %+6.1f ps from the flip-flops' mean (min %+.1f, max %+.1f), reported only" \
            [expr {[lindex $macro_values 1] - $flop_mean}] [expr {[lindex $macro_values 0] - $flop_mean}] [expr {[lindex $macro_values 2] - $flop_mean}]]
    }
    set ranked [lsort -real -index 0 $all]
    say [format "earliest   %6.1f ps at %s" {*}[lrange [lindex $ranked 0] 0 1]]
    say [format "latest     %6.1f ps at %s" {*}[lrange [lindex $ranked end] 0 1]]
} else {
    violation "no sink has an arrival of clk"
}

# Every sink's arrival, for a closer look
file mkdir $output
set sink_file [file join $output clock_${corner}_sinks.txt]
set channel [open $sink_file w]
puts $channel "# late and early rising arrival (ps) of clk at each sink, $corner"
foreach entry [lsort -real -index 0 $all] {
    lassign $entry late pin_name early
    puts $channel [format "%7.1f %7.1f %s" $late $early $pin_name]
}
foreach pin_name $unclocked {
    puts $channel "   none    none $pin_name"
}
close $channel
say "arrivals at all [expr {[llength $all] + [llength $unclocked]}] sinks: [file tail $sink_file]"

say "$name: [expr {$violations ? "$violations violations" : "clean"}]"
set channel [open [file join $output clock_$corner.txt] w]
puts $channel [join $summary \n]
close $channel
exit [expr {$violations ? 1 : 0}]
