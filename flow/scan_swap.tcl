# Plain flops to their scan twins
source $::env(RAST_FLOW_DIR)/rast.tcl

set db [ord::get_db]
set block [rast::block]
set scan_enable [rast::port_net scan_en]

# SDFH has only QN, like the DFFHQN that synthesis maps to, so D, CLK and QN
# keep their nets. SI loops back to QN until the chains are stitched after
# global placement, which keeps every input driven in the meantime.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[LRS]+)$} $name -> drive suffix]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name] && ![rast::is_scan_flop $inst]} {
            lappend others "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
if {[llength $others]} {
    utl::error FLW 901 "Sequential cells without a scan twin: [join $others {, }]"
}
