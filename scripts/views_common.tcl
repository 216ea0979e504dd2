# Shared steps of the view sessions and the model comparison

namespace eval views {}

proc views::setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc views::need_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

# One corner's standard cells, then the macro. The standard cells come first
# so that their ps and fF become the session's units.
proc views::read_libraries {} {
    # The platform's own waiver: some SIMPLE cells carry a timing group on an
    # output pin, which the reader skips. OpenSTA alone has no such command.
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    }
    foreach lib [views::setting VIEWS_LIBS] {
        read_liberty [views::need_file $lib]
    }
}

# The SDC picks its mode from SIGNOFF_MODE, and its port budgets count from
# the mean register arrival only when ::clock_tree_built is set beforehand.
proc views::constrain {sdc mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    uplevel #0 [list source [views::need_file $sdc]]
    set_propagated_clock [all_clocks]
}

# Register clock pin that the SDC's port budgets count from, or "" for the clock edge
proc views::reference {} {
    if {![info exists ::outside]} {
        error "the SDC left no port budget reference"
    }
    set index [lsearch -exact $::outside -reference_pin]
    if {$index < 0} {
        return ""
    }
    return [lindex $::outside [expr {$index + 1}]]
}

# Timing groups of a Liberty file: one {pin related_pin timing_type} a group
proc views::liberty_arcs {path} {
    set channel [open [views::need_file $path]]
    set text [read $channel]
    close $channel
    set arcs {}
    set pin ""
    set related ""
    set type combinational
    set timing_depth 0
    set depth 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {[regexp {^timing\s*\(\s*\)\s*\{} $line]} {
            set timing_depth [expr {$depth + 1}]
            set related ""
            set type combinational
        } elseif {[regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
            set related $name
        } elseif {[regexp {^timing_type\s*:\s*"?([a-z_]+)"?\s*;} $line -> name]} {
            set type $name
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$timing_depth && $depth < $timing_depth} {
            lappend arcs [list $pin $related $type]
            set timing_depth 0
        }
    }
    return $arcs
}

# Bus name of a port bit, or the port name
proc views::group_of {port} {
    regsub {\[[0-9]+\]$} $port {} group
    return $group
}

# Delays of the clock tree path arcs of a timing model, {rise fall}
proc views::clock_tree_path {path type} {
    set channel [open [views::need_file $path]]
    set text [read $channel]
    close $channel
    set pattern "timing_type\\s*:\\s*${type}_clock_tree_path\\s*;"
    append pattern {\s*cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"\s*\)\s*;?\s*\}}
    append pattern {\s*cell_fall\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"\s*\)}
    if {![regexp $pattern $text -> rise fall]} {
        return {}
    }
    return [list $rise $fall]
}

# Arcs of the model by port group: bits, and bits with setup, hold,
# clock-to-output, combinational and clock tree path arcs
proc views::arc_coverage {lib_path ports} {
    set kinds {}
    foreach arc [views::liberty_arcs $lib_path] {
        lassign $arc pin related type
        switch -glob -- $type {
            setup_* { dict set kinds $pin setup 1 }
            hold_* { dict set kinds $pin hold 1 }
            rising_edge - falling_edge { dict set kinds $pin clocked 1 }
            combinational* { dict set kinds $pin combinational 1 }
            *_clock_tree_path { dict set kinds $pin tree 1 }
        }
    }
    set rows {}
    foreach port $ports {
        lassign $port name direction
        set group [views::group_of $name]
        if {![dict exists $rows $group]} {
            dict set rows $group [dict create direction $direction bits 0 setup 0 hold 0 clocked 0 combinational 0 tree 0 bare {}]
        }
        dict with rows $group {
            incr bits
            set found 0
            foreach kind {setup hold clocked combinational tree} {
                if {[dict exists $kinds $name $kind]} {
                    incr $kind
                    set found 1
                }
            }
            if {!$found} {
                lappend bare $name
            }
        }
    }
    return $rows
}

# Port names as bit ranges, highest first: {tiler_data[255:239] tiler_data[7]}
proc views::bit_ranges {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            dict set bits $name {}
        }
    }
    set ranges {}
    dict for {bus list} $bits {
        if {![llength $list]} {
            lappend ranges $bus
            continue
        }
        set list [lsort -integer -decreasing -unique $list]
        set high [lindex $list 0]
        set low $high
        foreach bit [concat [lrange $list 1 end] none] {
            if {$bit ne "none" && $bit == $low - 1} {
                set low $bit
                continue
            }
            lappend ranges [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
            set high $bit
            set low $bit
        }
    }
    return $ranges
}
