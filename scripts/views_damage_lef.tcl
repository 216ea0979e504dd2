# Copy of an abstract LEF with one pin removed and the shapes of another
# taken away, for the LEF check to catch
#
#   tclsh scripts/views_damage_lef.tcl in.lef out.lef VSS 'chain_in[0]'

lassign $argv in_path out_path removed_pin bare_pin
set channel [open $in_path]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set pin ""
set dropped_pin 0
set dropped_shapes 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$pin eq "" && [lindex $words 0] eq "PIN"} {
        set pin [string map {\\ {}} [lindex $words 1]]
    }
    if {$pin eq $removed_pin} {
        incr dropped_pin
    } elseif {$pin eq $bare_pin && [lindex $words 0] in {RECT POLYGON}} {
        incr dropped_shapes
    } else {
        lappend kept $line
    }
    if {$pin ne "" && [lindex $words 0] eq "END" && [llength $words] == 2} {
        set pin ""
    }
}
if {!$dropped_pin || !$dropped_shapes} {
    puts "FAIL: $in_path has no pin $removed_pin or no shape of $bare_pin to take away"
    exit 1
}

set channel [open $out_path w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "[file tail $out_path]: pin $removed_pin removed, $dropped_shapes shapes of $bare_pin taken away"
