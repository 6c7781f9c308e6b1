# ------------------------------------------------------------------
# write_netlist.tcl   Placed database to a simulation netlist
# ------------------------------------------------------------------

read_db $::env(PLACED_ODB)

# Taps, fillers and decaps have no model and no signal pin
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical_only [$master getName] }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST)
