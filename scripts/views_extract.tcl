# Parasitics of the final database as SPEF

source [file join [file dirname [info script]] views_common.tcl]

read_db [views::need_file [views::setting VIEWS_DB]]
set platform [views::setting FLOW_HOME]/platforms/asap7

# ASAP7 has a single set of RC rules, so this one SPEF serves the SS, TT and
# FF timing alike.
set method [views::setting VIEWS_EXTRACT]
if {$method eq "rcx"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [views::need_file $platform/rcx_patterns.rules]
    write_spef [views::setting VIEWS_OUT]
} elseif {$method eq "placement"} {
    # Development only: wires estimated from a placed database stand in for
    # the extraction of a routed one.
    views::read_libraries
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file [views::setting VIEWS_OUT]
} else {
    error "VIEWS_EXTRACT is '$method', not rcx or placement"
}

set spef [views::setting VIEWS_OUT]
if {![file exists $spef] || ![file size $spef]} {
    error "no parasitics written"
}
