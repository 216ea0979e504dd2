# Constraints, macros and supplies of a globally placed database, in one mode
# (RAST_CHECK_MODE: flow, func, shift or capture)
source $::env(RAST_FLOW_DIR)/rast.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RAST_DB)

set mode [rast::setting RAST_CHECK_MODE flow]
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
set failures 0
proc failure {text} {
    global failures mode
    puts "FAIL ($mode): $text"
    incr failures
}

# Every name in the SDC matches something
utl::teeStringBegin
read_sdc $::env(RAST_SDC)
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
    if {[regexp {WARNING STA-[0-9]+.*(not found|no valid objects)} $line]} {
        failure "SDC: $line"
    }
}

# No unconstrained endpoint, unclocked register or loop
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} {
    set lines [split $log "\n"]
    failure "check_setup: [join [lrange $lines 0 5] { | }][expr {[llength $lines] > 6 ? { | ...} : {}}]"
}

# Macros: fixed, inside the core, on the grid, apart
set block [rast::block]
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign [rast::core] core_x0 core_y0 core_x1 core_y1
set macros [concat [rast::wall u_depth] [rast::wall u_blend]]
if {[llength $macros] != 8} {
    failure "[llength $macros] register-file macros found, eight planned"
}
foreach inst $macros {
    lassign [rast::box $inst] x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        failure "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        failure "[$inst getName] is outside the core"
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        failure "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [rast::box $other] ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            failure "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its net, every net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            failure "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Cells are not legal yet, so only the grid itself is judged here
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message] || $message != 1} {
        failure "$net grid is not in one piece"
    }
}

if {$failures} {
    puts "ci_place_check ($mode): $failures failures"
    exit 1
}
puts "ci_place_check ($mode): clean"
