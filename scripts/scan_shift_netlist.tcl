# Netlist of a flow database for the gate-level simulations
read_db $::env(RAST_DB)

# Leave out the cells without signal pins (taps, fillers, decaps), as the
# final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RAST_NETLIST)
