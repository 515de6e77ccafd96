# Hold buffer census

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Follow a net through buffers to the register pins it reaches
# Each register pin is named by the top-level instance that holds it and the pin.
proc register_loads {net depth} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && $depth < 40} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[register_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            lappend found "[lindex [split [$inst getName] /] 0] [[$load getMTerm] getName]"
        } else {
            lappend found "[lindex [split [$inst getName] /] 0] logic"
        }
    }
    return $found
}

# Follow a net back through buffers to its driver
proc driver {net depth} {
    if {[llength [$net getBTerms]]} {
        return port
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && $depth < 40} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [driver [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
        return [lindex [split [$inst getName] /] 0]
    }
    return none
}

# Count hold buffers by driver and register pin
set cells 0
set buffers 0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set input ""
    set output ""
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL"} continue
        if {[$pin isInputSignal]} {
            set input [$pin getNet]
        } elseif {[$pin isOutputSignal]} {
            set output [$pin getNet]
        }
    }
    if {$input eq "" || $output eq ""} {
        error "hold buffers: [$inst getName] is not connected"
    }
    set loads [lsort -unique [register_loads $output 0]]
    set key "[driver $input 0] -> [join $loads {, }]"
    dict incr counts $key
}

# Report the census, largest groups first
puts [format "Hold buffers: %d of %d cells (%.1f%%)" $buffers $cells [expr {100.0 * $buffers / $cells}]]
set pins [dict create]
foreach {key count} $counts {
    set pin [expr {[string match "* SI*" $key] ? "scan input" : "data input"}]
    dict incr pins $pin $count
}
foreach {pin count} $pins {
    puts [format "Hold buffers: %5d before a register's %s" $count $pin]
}
set rest 0
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count >= 20} {
        puts [format "Hold buffers: %5d %s" $count $key]
    } else {
        incr rest $count
    }
}
puts [format "Hold buffers: %5d in groups of fewer than 20" $rest]
