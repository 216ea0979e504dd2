# Liberty timing model of the block at one corner (VIEWS_CORNER), in func mode

source [file join [file dirname [info script]] views_common.tcl]

set corner [views::setting VIEWS_CORNER]
set model [views::setting VIEWS_OUT]

# Only this corner's libraries are loaded. With several corners in one session
# the fast model would get the slow clock-to-output delays and hide hold misses.
read_db [views::need_file [views::setting VIEWS_DB]]
views::read_libraries
read_spef [views::need_file [views::setting VIEWS_SPEF]]

# The SDC copy has no set_driving_cell, because a driving cell's delay would
# be built into every input arc of the model.
views::constrain [views::setting VIEWS_SDC] func

# Read the parasitics again before the model is built. The reduced wire models
# of the first timing include the SDC's output loads, and write_timing_model
# would count those loads a second time in every clock-to-output table.
read_spef [views::setting VIEWS_SPEF]
write_timing_model -library_name moraine_rast_$corner -cell_name moraine_rast $model

# Insertion delay
set reference [views::reference]
if {$reference eq ""} {
    error "the SDC found no register to count the port budgets from"
}
set mean [mean_clock_arrival clk]
set tree_min [views::clock_tree_path $model min]
set tree_max [views::clock_tree_path $model max]
if {![llength $tree_min] || ![llength $tree_max]} {
    error "the model has no clock tree path arcs"
}
puts [format "Insertion delay at %s (ps): mean of the registers %.1f, reference register %s at %.1f (late) and %.1f (early), model clock tree path %.1f to %.1f (rise)" \
    $corner $mean [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise] \
    [lindex $tree_min 0] [lindex $tree_max 0]]

# Arcs of the model by port group
set ports {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
        lappend ports [list [get_full_name $port] $direction]
    }
}
puts [format "%-14s %-6s %5s %6s %6s %8s %6s %5s  %s" "Port group" Dir Bits Setup Hold Clk-out Comb Tree "Bits without arcs"]
set coverage [views::arc_coverage $model $ports]
foreach group [lsort -dictionary [dict keys $coverage]] {
    dict with coverage $group {
        set listed [views::bit_ranges $bare]
        puts [format "%-14s %-6s %5d %6d %6d %8d %6d %5d  %s" $group $direction $bits $setup $hold $clocked $combinational $tree [join $listed ", "]]
    }
}
