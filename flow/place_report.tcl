# Placement report for the RTL owners
source $::env(RAST_FLOW_DIR)/rast.tcl

set report [open $::env(REPORTS_DIR)/3_rast_place.rpt w]
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
puts $report "Placed timing, ideal clocks, estimated wires (ps)"
puts $report [format "  setup WNS %s  TNS %s (slow)" $setup_wns $setup_tns]
puts $report [format "  hold WNS %s (fast)" $hold_wns]

lassign [rast::cell_counts] total units flavors
puts $report "\nCells: $total"
dict for {unit count} [lsort -stride 2 -index 0 $units] {
    puts $report [format "  %-14s %7d" $unit $count]
}
dict for {flavor count} $flavors {
    puts $report [format "  %-14s %7d  %5.1f %%" $flavor $count [expr {100.0 * $count / $total}]]
}

puts $report "\nWorst setup paths, one an endpoint"
puts $report [format "  %8s %5s  %s" slack cells "start -> end"]
foreach row [rast::worst_paths 40] {
    lassign $row slack depth start end
    puts $report [format "  %8.1f %5d  %s -> %s" $slack $depth $start $end]
}
close $report
