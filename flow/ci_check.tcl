# Flow checks for CI

source flow/load.tcl
read_db $::env(CHECK_DB)
prepare_design
set block [ord::get_db_block]
set mode $::env(MODE)
set failures 0

proc fail {message} {
    puts "CI check FAIL: $message"
    incr ::failures
}

# Count object queries that match nothing while the constraints are read
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [checked_COMMAND {*}$args]
        if {![llength $result]} {
            fail "COMMAND $args matches nothing"
        }
        return $result
    }]
}
read_sdc constraints/$design.$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}
puts "CI check: constraints of mode $mode read"

# Tell whether an instance is clocked through a clock gate
proc behind_clock_gate {inst} {
    foreach name {CLK clk} {
        set clock_pin [$inst findITerm $name]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Sort the sources of a net into gated registers, free registers and ports, and constants
# Sources are found back through combinational cells and remembered by net.
proc net_sources {net} {
    global sources_of
    set key [$net getName]
    if {[info exists sources_of($key)]} {
        return $sources_of($key)
    }
    set sources_of($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [expr {[$bterm getName] eq "scan_en" ? "constant" : "free"}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match TIE* [$master getName]]} {
            lappend found constant
        } elseif {[$master isBlock] || [$master isSequential]} {
            lappend found [expr {[behind_clock_gate $inst] ? "gated" : "free"}]
        } else {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lappend found {*}[net_sources [$input getNet]]
            }
        }
    }
    set sources_of($key) [lsort -unique $found]
    return $sources_of($key)
}

# Tell whether a pin is unconstrained only because a clock gate is held open
proc explained_by_gate {pin_name} {
    set split [string last / $pin_name]
    if {$split < 0} {
        set port [$::block findBTerm $pin_name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            return 0
        }
        return [expr {"free" ni [net_sources [$port getNet]]}]
    }

    # The database keeps bus brackets of instance names escaped
    set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    if {[behind_clock_gate $inst]} {
        return 1
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    return [expr {"free" ni [net_sources [$iterm getNet]]}]
}

# Find unconstrained endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in the shift mode the
# registers behind a clock gate, and the logic they alone feed, read as unconstrained. Those are
# counted apart and do not fail here, because sign-off times them. Any other endpoint fails.
set setup_report $build_dir/reports/ci_check_setup_$mode.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set lines [split [read $channel] "\n"]
close $channel
set gated 0
set heading ""
foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        if {![string match "*unconstrained endpoint*" $heading]} {
            fail "check_setup: $heading"
        }
        continue
    }
    if {![regexp {^  (\S+)$} $line -> pin_name]} continue
    if {![string match "*unconstrained endpoint*" $heading]} {
        fail "check_setup: $pin_name under '$heading'"
    } elseif {$mode eq "shift" && [explained_by_gate $pin_name]} {
        incr gated
    } else {
        fail "unconstrained endpoint $pin_name"
    }
}
puts "CI check: mode $mode has $gated endpoints behind clock gates that scan_en holds open"

# Check that macros are placed legally
# Every macro must be fixed, inside the core, upright (R0 or MY, and a partition also in their
# mirror images MX and R180) and clear of every other.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set upright {R0 MY}
    if {[[$inst getMaster] getName] in $partitions} {
        set upright {R0 MY MX R180}
    }
    if {[$inst getOrient] ni $upright} {
        fail "macro $name stands [$inst getOrient], not [join $upright { or }]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "CI check: [expr {[llength $boxes] / 2}] macros checked"

# Check that every supply pin is connected to the grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins are not connected to a supply net"
}
# Cells are not yet on rows at global placement, so only the grid itself is checked here.
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply net $net: $message"
    }
}
puts "CI check: supply pins and grid checked"

if {$failures} {
    puts "CI check: $failures failures in mode $mode"
    exit 1
}
puts "CI check: mode $mode passed"
