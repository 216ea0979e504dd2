# Copy of an SDC without its set_driving_cell commands; exit 1 if it had none
#
#   tclsh scripts/views_nodrive.tcl constraints/moraine_rast.sdc out.sdc

lassign $argv source_path out_path
if {$source_path eq "" || ![file readable $source_path] || $out_path eq ""} {
    puts "FAIL: usage: views_nodrive.tcl SDC OUT"
    exit 1
}

set channel [open $source_path]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set removed 0
set continued 0
foreach line $lines {
    if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
        if {!$continued} {
            incr removed
        }
        set continued [regexp {\\$} $line]
        continue
    }
    lappend kept $line
}

if {!$removed} {
    puts "FAIL: $source_path has no set_driving_cell command"
    exit 1
}
if {[lsearch -regexp $kept {^\s*[^#\s].*\mset_driving_cell\M}] >= 0} {
    puts "FAIL: $source_path names set_driving_cell where it cannot be removed"
    exit 1
}

set channel [open $out_path w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "[file tail $out_path]: $removed set_driving_cell command(s) removed"
