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
        return "port:[[lindex [$net getBTerms] 0] getName]"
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
# The NoC inputs are the router ports that the cluster takes in.
set noc_input_pattern {^(s_axis_tdata\[[0-9]+\]|s_axis_tvalid|s_axis_tlast|m_axis_tready)$}
set classes [dict create]
set noc_cells [dict create]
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
    set source [driver $input 0]
    set port ""
    regexp {^port:(.*)$} $source -> port
    set key "[expr {$port ne {} ? {port} : $source}] -> [join $loads {, }]"
    dict incr counts $key

    # Class by where the path starts and the pin it ends at
    if {[string match "* SI*" $key]} {
        set class [expr {$port ne "" ? "scan input port" : "scan link"}]
    } elseif {$port ne "" && [regexp $noc_input_pattern $port]} {
        set class "NoC input"
        dict incr noc_cells $port
    } elseif {$port ne ""} {
        set class "other input port"
    } else {
        set class "between registers or blocks"
    }
    dict incr classes $class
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

# Report the classes, and the most cells at one NoC input
foreach class {"scan link" "scan input port" "NoC input" "other input port" "between registers or blocks"} {
    puts [format "Hold buffers: class %-28s %5d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}
set most 0
foreach {port count} $noc_cells {
    set most [expr {max($most, $count)}]
}
puts [format "Hold buffers: NoC inputs with hold cells %d, most cells at one input %d" [dict size $noc_cells] $most]

# Hold the census to the level's targets
# Scan links may take a tenth of release 1.1's hold buffers, and a NoC input two cells.
set missed 0
if {[info exists ::env(SCAN_LINK_LIMIT)]} {
    set links [expr {[dict exists $classes "scan link"] ? [dict get $classes "scan link"] : 0}]
    set pass [expr {$links <= $::env(SCAN_LINK_LIMIT)}]
    puts [format "Hold buffers: target scan links %d, at most %d: %s" $links $::env(SCAN_LINK_LIMIT) \
        [expr {$pass ? "pass" : "miss"}]]
    if {!$pass} {
        set missed 1
    }
}
if {[info exists ::env(NOC_CELL_LIMIT)]} {
    set pass [expr {$most <= $::env(NOC_CELL_LIMIT)}]
    puts [format "Hold buffers: target cells at one NoC input %d, at most %d: %s" $most $::env(NOC_CELL_LIMIT) \
        [expr {$pass ? "pass" : "miss"}]]
    if {!$pass} {
        set missed 1
    }
}
if {$missed} {
    exit 1
}
