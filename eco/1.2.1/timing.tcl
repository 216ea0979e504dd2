# Timing of the reserved-bit error paths at one corner
# On a database without the fix (RAST_FIX_APPLY = 1) the fix is mapped onto
# the spares in this session, which writes nothing back. With RAST_FIX_SPEF
# the wires are extracted ones, else they are estimated from the placement.
source $::env(RAST_FLOW_DIR)/rast.tcl
source [file join [file dirname [info script]] reserved_fix.tcl]

set corner $::env(RAST_FIX_CORNER)
define_corners $corner
foreach library $::env(RAST_FIX_LIBS) {
    read_liberty -corner $corner $library
}
read_db $::env(RAST_FIX_DB)
source $::env(RAST_FIX_PLATFORM)/setRC.tcl

if {[rast::setting RAST_FIX_APPLY 0]} {
    reserved_fix::apply
}

set spef [rast::setting RAST_FIX_SPEF]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]

set flop [get_cells -filter "ref_name =~ SDFH*" [rast::setting RAST_RESERVED_ERROR_FLOP u_input/input_error*]]
if {[llength $flop] != 1} {
    error "[llength $flop] input error registers"
}
set d_pin [get_pins -of_objects $flop -filter "lib_pin_name == D"]
set low [rast::setting RAST_RESERVED_LOW 239]
set high [rast::setting RAST_RESERVED_HIGH 255]
set reserved {}
for {set bit $low} {$bit <= $high} {incr bit} {
    lappend reserved [get_ports "tiler_data\[$bit\]"]
}

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
foreach {label from} [list reserved $reserved all {}] {
    set paths [list -path_delay $side -to $d_pin]
    if {$label eq "reserved"} {
        lappend paths -from $from
    }
    set ends [find_timing_paths {*}$paths]
    if {![llength $ends] && $label eq "reserved"} {
        puts "reserved_timing $corner $side $label: no path"
        continue
    }
    if {![llength $ends]} {
        error "no $side path into [get_full_name $d_pin]"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts [format "reserved_timing %s %s %s: slack %.1f ps from %s" $corner $side $label $slack \
        [get_full_name [get_property [lindex $ends 0] startpoint]]]
    report_checks {*}$paths -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
