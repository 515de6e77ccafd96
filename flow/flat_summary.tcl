# Flat timing summary

set folder [lindex $argv 0]
set levels {flat lane cluster}
set modes {func shift}
set corners {SS FF}
set checks {setup hold}

# Figures that each session must give
set common {endpoints unannotated_drivers partial_drivers}
foreach check $checks {
    lappend common ${check}_all_worst ${check}_all_total ${check}_all_violating ${check}_into_worst \
        ${check}_out_worst
    lappend inside ${check}_inside_worst
    lappend cluster ${check}_cluster_worst
}
set required(lane) [concat $common $inside]
set required(cluster) $common
set required(flat) [concat $common $inside $cluster]

# Read every session's figures
set inputs {}
foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            set file $folder/${level}_${mode}_$corner.txt
            if {![file isfile $file]} {
                error "flat summary: $file not found"
            }
            puts "Flat summary: reading $file"
            set channel [open $file]
            set done 0
            foreach line [split [read $channel] \n] {
                if {[string match figure* $line]} {
                    if {![regexp {^figure (\w+) (-?\d+(\.\d+)?)$} $line -> name value]} {
                        error "flat summary: $file: line not understood: $line"
                    }
                    set figure($level,$mode,$corner,$name) $value
                } elseif {[regexp {^Flat timing: (CLUSTER_NETLIST|CLUSTER_SPEF|LANE_NETLIST|LANE_SPEF|LANE_VIEW) (\S+)$} $line -> name path]} {
                    if {![dict exists $inputs $name] || $path ni [dict get $inputs $name]} {
                        dict lappend inputs $name $path
                    }
                } elseif {$line eq "Flat timing: done"} {
                    set done 1
                }
            }
            close $channel
            if {!$done} {
                error "flat summary: $file did not finish"
            }
            foreach name $required($level) {
                if {![info exists figure($level,$mode,$corner,$name)]} {
                    error "flat summary: $file gives no $name"
                }
            }
        }
    }
}

# Write a simple table
proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row [concat [list $header] [list rule] $rows] {
        if {$row eq "rule"} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-*s $width $cell]
        }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc ps {value} {
    return [format %.1f $value]
}

# Flat figures
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set row [list $mode $corner]
        foreach check $checks {
            foreach name {worst total} {
                lappend row [ps $figure(flat,$mode,$corner,${check}_all_$name)]
            }
            lappend row $figure(flat,$mode,$corner,${check}_all_violating)
        }
        lappend rows $row
    }
}
set flat_table [table {Mode Corner "Setup WNS" "Setup TNS" "Violations" "Hold WNS" "Hold TNS" "Violations"} $rows]

# Paths across the lane boundary
set rows {}
foreach mode $modes {
    foreach corner $corners {
        foreach check $checks {
            set row [list $mode $corner $check [ps $figure(flat,$mode,$corner,${check}_inside_worst)]]
            foreach group {into out} {
                foreach level {flat cluster lane} {
                    lappend row [ps $figure($level,$mode,$corner,${check}_${group}_worst)]
                }
            }
            lappend rows $row
        }
    }
}
set boundary_table [table {Mode Corner Check "Inside flat" "Into flat" "Into cluster" "Into lane" "Out flat" \
    "Out cluster" "Out lane"} $rows]

# Flat against each level alone
# The lane alone is compared by its paths from register to register, which the flat netlist
# has inside every lane. The cluster alone is compared by all its paths, which the flat
# netlist has as every path that ends outside a lane or enters one.
set rows {}
set largest(lane) 0.0
set largest(cluster) 0.0
foreach level {lane cluster} {
    foreach mode $modes {
        foreach corner $corners {
            foreach check $checks {
                if {$level eq "lane"} {
                    set alone $figure(lane,$mode,$corner,${check}_inside_worst)
                    set flat $figure(flat,$mode,$corner,${check}_inside_worst)
                } else {
                    set alone $figure(cluster,$mode,$corner,${check}_all_worst)
                    set flat $figure(flat,$mode,$corner,${check}_cluster_worst)
                }
                set difference [expr {$flat - $alone}]
                set largest($level) [expr {max($largest($level), abs($difference))}]
                lappend rows [list $level $mode $corner $check [ps $alone] [ps $flat] [format %+.1f $difference]]
            }
        }
    }
}
set level_table [table {Level Mode Corner Check Alone Flat Difference} $rows]

# Hold every session to no violation
set failures {}
foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            foreach check $checks {
                set worst $figure($level,$mode,$corner,${check}_all_worst)
                set violating $figure($level,$mode,$corner,${check}_all_violating)
                if {$worst < 0 || $violating > 0} {
                    lappend failures [format "%s %s %s %s: worst slack %.1f ps, total %.1f ps, %d violating endpoints" \
                        $level $mode $corner $check $worst $figure($level,$mode,$corner,${check}_all_total) $violating]
                }
            }
        }
    }
}
if {[llength $failures]} {
    set verdict [join [lmap failure $failures {format "FAIL %s" $failure}] \n]
} else {
    set verdict "Every session meets setup and hold with no violating endpoint, in both modes at SS and FF."
}

# Write the summary
set summary [join [list \
    "Flat timing of the cluster with its four lanes, written by make flat-timing from the final\
     netlists and the SPEF of each level. All figures are in ps." \
    "" \
    {*}[lmap {name paths} $inputs {format "- %s: %s" $name [join $paths ", "]}] \
    "" \
    "Worst slack, total negative slack and violating endpoints of the flat netlist:" \
    "" \
    $flat_table \
    "" \
    "Worst slack inside a lane, into a lane and out of a lane. The flat netlist times each path\
     whole. The cluster alone times it to or from the lane's timing view, and the lane alone\
     against its port budgets:" \
    "" \
    $boundary_table \
    "" \
    "Flat worst slack against each level alone. The lane is compared by its paths from register\
     to register, and the cluster by every path that ends outside a lane or enters one. The flat\
     netlist takes the cluster's constraints. In the functional mode every session holds\
     scan_en low, as sign-off does:" \
    "" \
    $level_table \
    "" \
    [format "Flat slack lies within %.1f ps of the lane alone and within %.1f ps of the cluster alone." \
        $largest(lane) $largest(cluster)] \
    "" \
    $verdict] \n]
set channel [open $folder/summary.txt w]
puts $channel $summary
close $channel
puts $summary
puts "Flat summary: wrote $folder/summary.txt"
if {[llength $failures]} {
    puts "Flat summary: [llength $failures] of [expr {[llength $levels] * [llength $modes] * [llength $corners] * [llength $checks]}] checks violated"
    exit 1
}
