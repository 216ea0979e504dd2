# Copy of the block LEF (COLUMN_LEF) with the chain_in[20] pin shape moved 0.144 um east

set source [open $::env(COLUMN_LEF)]
set text [read $source]
close $source

set shifted 0
set lines {}
set inside 0
foreach line [split $text \n] {
    if {[regexp {^\s*PIN chain_in\[20\]\s*$} $line]} {
        set inside 1
    } elseif {[regexp {^\s*END chain_in\[20\]\s*$} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+.*)$} $line -> head x0 gap0 y0 gap1 x1 tail]} {
        set line [format "%s%.3f%s%s%s%.3f%s" $head [expr {$x0 + 0.144}] $gap0 $y0 $gap1 [expr {$x1 + 0.144}] $tail]
        incr shifted
    }
    lappend lines $line
}
if {!$shifted} {
    puts "Fault: no chain_in\[20\] shape in $::env(COLUMN_LEF)"
    exit 1
}

file mkdir [file dirname $::env(RAST_FAULT_LEF)]
set target [open $::env(RAST_FAULT_LEF) w]
puts -nonewline $target [join $lines \n]
close $target
puts "Fault: $shifted chain_in\[20\] shape moved 0.144 um east in $::env(RAST_FAULT_LEF)"
