# Hand-off view check summary

set folder [lindex $argv 0]
set levels {bcg_lane bcg_cluster}
set modes {func shift}
set corners {SS TT FF}
set checks {setup hold}

# Allow this much optimism of a view at each corner, ps
# A view holds one clock-to-output table a transition, the underated late delay, and the
# chip derates that table both ways. At an output whose own delays are L late and E early
# with the 5% derates, the chip then reads 0.95/1.05 x L as the early delay, and hold through
# the view reads better than the level's own by 0.95/1.05 x L - E. The own sessions measure
# that gap at every output, and the tolerance is the widest gap seen, rounded up to a whole
# ps. In release 1.1 the widest, over both levels and modes, was 20.9 ps at SS (the
# cluster's m_axis_tvalid), 13.6 ps at TT and 10.3 ps at FF, where the whole spread L - E
# was 88.4, 65.5 and 52.7 ps. In release 1.2 the cluster's scan_out[16] reads 20.7, 15.1
# and 11.3 ps, with spreads of 84.1, 62.9 and 50.1 ps. A wider gap in any run fails the
# check, because the tolerance would then be out of date. The setup and hold arcs carry the
# level's derates, and both sides set the same 3 fF port load.
set tolerance [dict create SS 21.0 TT 16.0 FF 12.0]

# Read every session's figures and port slacks
foreach level $levels {
    set level_ports($level) {}
    foreach mode $modes {
        foreach corner $corners {
            foreach side {own view} {
                set session $level.$mode.$corner
                set file $folder/$session.$side.txt
                if {![file isfile $file]} {
                    error "views summary: $file not found"
                }
                set channel [open $file]
                set lines [split [read $channel] \n]
                close $channel
                if {"Views check: $side side, $level, $mode mode, $corner" ni $lines || "Views check: done" ni $lines} {
                    error "views summary: $file is not a finished $side session of $session"
                }
                set count 0
                foreach line $lines {
                    if {[regexp {^figure (\w+) (-?\d+\.\d+)$} $line -> name value]} {
                        set figure($side,$session,$name) $value
                    } elseif {[regexp {^port (\w+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$} $line -> group port setup hold]} {
                        set slack($side,$session,$port,setup) $setup
                        set slack($side,$session,$port,hold) $hold
                        set timed($side,$session,$port) 1
                    } elseif {[regexp {^port (\w+) (\S+) (unused|untimed)$} $line -> group port]} {
                        set timed($side,$session,$port) 0
                    } elseif {[string match "port *" $line] || [string match "figure *" $line]} {
                        error "views summary: $file: line not understood: $line"
                    } else {
                        continue
                    }
                    if {[info exists group]} {
                        if {![info exists port_group($level,$port)]} {
                            set port_group($level,$port) $group
                            lappend level_ports($level) $port
                        } elseif {$port_group($level,$port) ne $group} {
                            error "views summary: $file puts $port in $group, another session in $port_group($level,$port)"
                        }
                        unset group
                        incr count
                    }
                }
                if {!$count} {
                    error "views summary: $file gives no port"
                }
                puts "Views summary: read $file, $count ports"
            }
        }
    }
}

# Require the own sessions' output gap within the tolerance
set failures {}
foreach corner $corners {
    set widest 0.0
    set spread($corner) 0.0
    foreach level $levels {
        foreach mode $modes {
            foreach name {output_gap output_spread} {
                if {![info exists figure(own,$level.$mode.$corner,$name)]} {
                    error "views summary: the own session of $level.$mode.$corner gives no $name"
                }
            }
            set widest [expr {max($widest, $figure(own,$level.$mode.$corner,output_gap))}]
            set spread($corner) [expr {max($spread($corner), $figure(own,$level.$mode.$corner,output_spread))}]
        }
    }
    set gap($corner) $widest
    if {$widest > [dict get $tolerance $corner]} {
        lappend failures [format "%s: output gap %.1f ps above the tolerance of %.1f ps, which is out of date" \
            $corner $widest [dict get $tolerance $corner]]
    }
}

# Compare every port of every session
set open_ports {}
set port_failures {}
# A positive difference means that the view promises more slack than the level has. A port
# must be timed on both sides, or drive nothing in the layout and have no arc in the view.
set port_lines [list [format "%-11s %-5s %-6s %-16s %-18s %9s %9s %8s %9s %9s %8s" Level Mode Corner Group Port \
    "Setup own" "view" "diff" "Hold own" "view" "diff"]]
foreach level $levels {
    set most($level,optimism) {-1e30}
    set most($level,pessimism) {1e30}
    foreach mode $modes {
        foreach corner $corners {
            set session $level.$mode.$corner
            set limit [dict get $tolerance $corner]
            foreach port $level_ports($level) {
                set group $port_group($level,$port)
                foreach side {own view} {
                    if {![info exists timed($side,$session,$port)]} {
                        lappend failures "$session: $port missing on the $side side"
                    }
                }
                if {![info exists timed(own,$session,$port)] || ![info exists timed(view,$session,$port)]} {
                    continue
                }
                if {$timed(own,$session,$port) != $timed(view,$session,$port)} {
                    lappend failures "$session: $port is timed on one side only"
                    continue
                }
                if {!$timed(own,$session,$port)} {
                    dict set open_ports $level $port 1
                    continue
                }
                set row [format "%-11s %-5s %-6s %-16s %-18s" $level $mode $corner $group $port]
                foreach check $checks {
                    set own $slack(own,$session,$port,$check)
                    set view $slack(view,$session,$port,$check)
                    set difference [expr {$view - $own}]
                    append row [format " %9.2f %9.2f %+8.2f" $own $view $difference]
                    set item [list $difference $session $port $check $own $view]
                    if {$difference > [lindex $most($level,optimism) 0]} {
                        set most($level,optimism) $item
                    }
                    if {$difference < [lindex $most($level,pessimism) 0]} {
                        set most($level,pessimism) $item
                    }
                    if {![info exists worst_port($session,$check)] || $difference > [lindex $worst_port($session,$check) 0]} {
                        set worst_port($session,$check) $item
                    }
                    foreach side {own view} value [list $own $view] {
                        if {![info exists group_slack($side,$session,$group,$check)] || \
                                $value < $group_slack($side,$session,$group,$check)} {
                            set group_slack($side,$session,$group,$check) $value
                        }
                    }
                    if {$difference > $limit} {
                        dict lappend port_failures $session [format "%s port %s %s: view %.2f ps against own %.2f ps,\
                            %+.2f ps" $session $port $check $view $own $difference]
                    }
                }
                lappend port_lines $row
            }
        }
    }
}

# Compare each group's worst slack
set rule [string repeat - 101]
set group_lines [list [format "%-11s %-5s %-6s %-16s %10s %10s %10s %10s %10s %10s" Level Mode Corner Group \
    "Setup own" "Setup view" Difference "Hold own" "Hold view" Difference] $rule]
foreach level $levels {
    set groups {}
    foreach port $level_ports($level) {
        if {$port_group($level,$port) ni $groups} {
            lappend groups $port_group($level,$port)
        }
    }
    set most($level,group_optimism) -1e30
    set most($level,group_pessimism) 1e30
    foreach mode $modes {
        foreach group $groups {
            foreach corner $corners {
                set session $level.$mode.$corner
                set row [format "%-11s %-5s %-6s %-16s" $level $mode $corner $group]
                foreach check $checks {
                    if {![info exists group_slack(own,$session,$group,$check)]} {
                        lappend failures "$session: group $group has no timed port"
                        append row [format " %10s %10s %10s" - - -]
                        continue
                    }
                    set own $group_slack(own,$session,$group,$check)
                    set view $group_slack(view,$session,$group,$check)
                    set difference [expr {$view - $own}]
                    append row [format " %10.1f %10.1f %+10.1f" $own $view $difference]
                    set most($level,group_optimism) [expr {max($most($level,group_optimism), $difference)}]
                    set most($level,group_pessimism) [expr {min($most($level,group_pessimism), $difference)}]
                    if {$difference > [dict get $tolerance $corner]} {
                        lappend failures [format "%s group %s %s: view %.1f ps against own %.1f ps, %+.1f ps" \
                            $session $group $check $view $own $difference]
                    }
                }
                lappend group_lines $row
            }
        }
    }
}
lappend group_lines $rule

# List the most optimistic port of each session
set worst_lines [list [format "%-24s %-6s %-18s %10s %10s %10s" Session Check Port Own View Difference] \
    [string repeat - 83]]
foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            foreach check $checks {
                lassign $worst_port($level.$mode.$corner,$check) difference session port check own view
                lappend worst_lines [format "%-24s %-6s %-18s %10.2f %10.2f %+10.2f" $session $check $port \
                    $own $view $difference]
            }
        }
    }
}

# Give the tolerance, the gaps and the extremes of each level
set closing_lines {}
foreach corner $corners {
    lappend closing_lines [format "Tolerance at %s %.1f ps, widest output gap %.1f ps, widest output spread %.1f ps" \
        $corner [dict get $tolerance $corner] $gap($corner) $spread($corner)]
}
foreach level $levels {
    if {[dict exists $open_ports $level]} {
        lappend closing_lines [format "Ports of %s that drive nothing and have no arc in the view: %s" $level \
            [join [dict keys [dict get $open_ports $level]] " "]]
    }
    foreach which {optimism pessimism} {
        lassign $most($level,$which) difference session port check own view
        lappend closing_lines [format "Largest %s of %s: %+.2f ps, %s %s at %s (own %.2f, view %.2f);\
            groups %+.1f ps" $which $level $difference $check $session $port $own $view $most($level,group_$which)]
    }
}

# Write the summary and every port's comparison
# The printout gives the first few port failures of each session, and the summary all of them.
set channel [open $folder/ports.txt w]
puts $channel [join $port_lines \n]
close $channel
set channel [open $folder/summary.txt w]
puts $channel [join $group_lines \n]
puts $channel ""
puts $channel [join $worst_lines \n]
puts $channel ""
puts $channel [join $closing_lines \n]
foreach failure $failures {
    puts $channel "FAIL $failure"
}
set count [llength $failures]
dict for {session lines} $port_failures {
    foreach failure $lines {
        puts $channel "FAIL $failure"
    }
    incr count [llength $lines]
}
close $channel
puts [join $group_lines \n]
puts ""
puts [join $worst_lines \n]
puts ""
puts [join $closing_lines \n]
puts "Views summary: wrote $folder/summary.txt and $folder/ports.txt"
if {$count} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    dict for {session lines} $port_failures {
        foreach failure [lrange $lines 0 4] {
            puts "FAIL $failure"
        }
        if {[llength $lines] > 5} {
            puts [format "FAIL %s: %d more ports, listed in summary.txt" $session [expr {[llength $lines] - 5}]]
        }
    }
    puts [format "Views summary: FAIL, %d failures" $count]
    exit 1
}
puts "Views summary: no view more optimistic than the tolerance"
