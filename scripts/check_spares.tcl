# Spare cells and reserved-pin buffers of a finished database (RAST_DB); exit 1 on any violation

set root [file normalize [file join [file dirname [info script]] ..]]

# Flow settings, from the design configuration unless the environment has them
set config [open $root/flow/config.mk]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(RAST_[A-Z_]+)\s*=\s*([^$]*)$} $line -> name value]} {
        if {![info exists ::env($name)]} {
            set ::env($name) [string trim $value]
        }
    }
}
close $config
source $root/flow/rast.tcl

read_db $::env(RAST_DB)
set block [rast::block]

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

source $root/scripts/spare_checks.tcl

if {$violations} {
    puts "check_spares: $violations violations"
    exit 1
}
puts "check_spares: clean"
