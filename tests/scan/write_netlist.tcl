# Scan netlist from a database

read_db $::env(SCAN_DB)

# List the cells without signal pins
# Taps, fillers and decaps have no Liberty function and no part in a chain. Tie cells stay,
# because their outputs drive nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}

# Write the netlist without them
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "write_netlist: $::env(SCAN_DB) to $::env(SCAN_NETLIST), [llength $physical] physical masters left out"
