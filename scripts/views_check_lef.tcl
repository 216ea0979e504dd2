# Every port of the block, and the supplies VDD and VSS, as a pin with shapes
# in the abstract LEF; exit 1 on any miss
#
#   tclsh scripts/views_check_lef.tcl moraine_rast.lef ports.txt

lassign $argv lef_path ports_path
set failures 0
proc failure {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

foreach path [list $lef_path $ports_path] {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL: cannot read '$path'"
        exit 1
    }
}

# Pins of the macro: direction, use and number of shapes
set channel [open $lef_path]
set macro ""
set pin ""
set in_port 0
set pins {}
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "MACRO"} {
        set macro [lindex $words 1]
    } elseif {$macro ne "" && $pin eq "" && $keyword eq "PIN"} {
        set pin [string map {\\ {}} [lindex $words 1]]
        dict set pins $pin [dict create direction "" use SIGNAL shapes 0]
    } elseif {$pin ne "" && $keyword eq "END" && [llength $words] == 2} {
        set pin ""
    } elseif {$pin ne "" && $keyword eq "PORT"} {
        set in_port 1
    } elseif {$pin ne "" && $in_port && $keyword eq "END"} {
        set in_port 0
    } elseif {$pin ne "" && $keyword eq "DIRECTION"} {
        dict set pins $pin direction [lindex $words 1]
    } elseif {$pin ne "" && $keyword eq "USE"} {
        dict set pins $pin use [lindex $words 1]
    } elseif {$pin ne "" && $in_port && $keyword in {RECT POLYGON}} {
        dict set pins $pin shapes [expr {[dict get $pins $pin shapes] + 1}]
    }
}
close $channel

if {$macro ne "moraine_rast"} {
    failure "the LEF holds macro '$macro', not moraine_rast"
}

# Ports of the database
set channel [open $ports_path]
set ports {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line name direction use
    dict set ports $name [list $direction $use]
}
close $channel
if {![dict size $ports]} {
    failure "the port list is empty"
}

set signals 0
dict for {name port} $ports {
    lassign $port direction use
    if {$use in {POWER GROUND}} {
        continue
    }
    incr signals
    if {![dict exists $pins $name]} {
        failure "port $name has no pin in the LEF"
        continue
    }
    if {[dict get $pins $name shapes] == 0} {
        failure "pin $name has no shape"
    }
    if {[dict get $pins $name direction] ne $direction} {
        failure "pin $name is [dict get $pins $name direction] in the LEF, $direction in the database"
    }
}

foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
        failure "supply pin $name is missing"
    } elseif {[dict get $pins $name use] ne $use} {
        failure "supply pin $name has USE [dict get $pins $name use], not $use"
    } elseif {[dict get $pins $name shapes] == 0} {
        failure "supply pin $name has no shape"
    }
}

dict for {name pin} $pins {
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
        failure "LEF pin $name is no port of the database"
    }
}

set supply_shapes [expr {([dict exists $pins VDD] ? [dict get $pins VDD shapes] : 0) + ([dict exists $pins VSS] ? [dict get $pins VSS shapes] : 0)}]
puts "LEF check: $signals signal ports, [dict size $pins] pins in the LEF, $supply_shapes supply shapes"
if {$failures} {
    puts "LEF check: $failures failures"
    exit 1
}
puts "LEF check: clean"
