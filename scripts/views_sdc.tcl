# Constraints of one mode (VIEWS_MODE) as the block's timer sees them after the clock tree

source [file join [file dirname [info script]] views_common.tcl]

set mode [views::setting VIEWS_MODE]
if {$mode ni {func shift capture}} {
    error "VIEWS_MODE is '$mode', not func, shift or capture"
}

read_db [views::need_file [views::setting VIEWS_DB]]
views::read_libraries
read_spef [views::need_file [views::setting VIEWS_SPEF]]

views::constrain [views::setting VIEWS_SDC] $mode
set reference [views::reference]
puts "$mode: port budgets count from [expr {$reference eq "" ? "the clock edge" : [get_full_name $reference]}]"

write_sdc -no_timestamp [views::setting VIEWS_OUT]
