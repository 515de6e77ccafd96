# Hand-off view check summary

set folder [lindex $argv 0]
set corners {SS FF}
set groups {noc_input noc_output sideband scan}
set checks {setup hold}

# Allow this much slack difference between the view and the cluster, ps
# A view holds one clock-to-output delay a transition, the late one, so hold at the outputs
# through the view misses the cluster's own spread between early and late, 17.3 ps at SS.
set tolerance 20.0

# Listed misses
# A listed difference above the tolerance prints as a miss and does not fail the check, up to
# the listed bound. Five percent each way on the cluster's 400 ps clock tree and on the input
# paths makes up to about 45 ps at SS. A listed difference within the tolerance fails, so that
# the list is kept up to date.
set listed_bound 45.0
set derate_reason "write_timing_model times the cluster without its 5% derates, so the view's\
    setup and hold arcs miss the derate of the cluster's clock tree and input paths"
set output_reason "the view counts the 3 fF port load twice, since the view session keeps\
    set_load, and it holds only the late clock-to-output delay"
set listed_misses [dict create \
    "noc_input SS setup" $derate_reason \
    "noc_input SS hold" $derate_reason \
    "noc_output SS hold" $output_reason \
    "sideband SS hold" $derate_reason \
    "scan SS setup" $derate_reason \
    "scan SS hold" $derate_reason \
    "scan FF setup" $derate_reason]

# Read every session's figures
foreach corner $corners {
    foreach side {own view} {
        set file $folder/${side}_$corner.txt
        if {![file isfile $file]} {
            error "views summary: $file not found"
        }
        puts "Views summary: reading $file"
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        if {"Views check: $side side, $corner" ni $lines || "Views check: done" ni $lines} {
            error "views summary: $file is not a finished $side session at $corner"
        }
        foreach line $lines {
            if {[string match figure* $line]} {
                if {![regexp {^figure (\w+) (-?\d+\.\d+)$} $line -> name value]} {
                    error "views summary: $file: line not understood: $line"
                }
                set figure($side,$corner,$name) $value
            }
        }
        foreach group $groups {
            foreach check $checks {
                if {![info exists figure($side,$corner,${check}_$group)]} {
                    error "views summary: $file gives no ${check}_$group"
                }
            }
        }
    }
}

# Compare each group's worst slack
# A positive difference means that the view promises more slack than the cluster has.
set rule [string repeat - 82]
set lines [list [format "%-11s %-6s %10s %10s %10s %10s %10s %10s" Group Corner "Setup own" "Setup view" \
    Difference "Hold own" "Hold view" Difference] $rule]
set failures {}
set listed {}
foreach group $groups {
    foreach corner $corners {
        set row [format "%-11s %-6s" $group $corner]
        foreach check $checks {
            set own $figure(own,$corner,${check}_$group)
            set view $figure(view,$corner,${check}_$group)
            set difference [expr {$view - $own}]
            append row [format " %10.1f %10.1f %+10.1f" $own $view $difference]
            set text [format "%s %s %s: view %.1f ps against own %.1f ps, %+.1f ps" \
                $group $corner $check $view $own $difference]
            set missed [expr {abs($difference) > $tolerance}]
            if {[dict exists $listed_misses "$group $corner $check"]} {
                if {abs($difference) > $listed_bound} {
                    lappend failures "$text, listed as a miss but above [format %.0f $listed_bound] ps"
                } elseif {$missed} {
                    lappend listed "$text, listed: [dict get $listed_misses "$group $corner $check"]"
                } else {
                    lappend failures "$text, listed as a miss but within [format %.0f $tolerance] ps"
                }
            } elseif {$missed} {
                lappend failures $text
            }
        }
        lappend lines $row
    }
}
lappend lines $rule

# Write the summary
set channel [open $folder/summary.txt w]
puts $channel [join $lines \n]
foreach miss $listed {
    puts $channel "MISS $miss"
}
foreach failure $failures {
    puts $channel "FAIL $failure"
}
close $channel
puts [join $lines \n]
foreach miss $listed {
    puts "MISS $miss"
}
puts "Views summary: wrote $folder/summary.txt"
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts [format "Views summary: FAIL, %d failures" [llength $failures]]
    exit 1
}
if {[llength $listed]} {
    puts [format "Views summary: no unlisted difference above %.0f ps, %d listed misses" $tolerance [llength $listed]]
} else {
    puts [format "Views summary: every difference within %.0f ps" $tolerance]
}
