# Hand-off views

source flow/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(OUT_DIR)
source flow/$design/settings.tcl
source flow/$design/backend.tcl
set corner $::env(CORNER)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

# Early views of a database as it stands
# The cluster is floorplanned and placed on views of the lane's latest database, read as a
# placed lane is, with wires estimated from placement and an ideal clock. Hand-off views come
# from the finished level with its extracted wires and built tree.
set early [info exists ::env(VIEW_DB)]
source $platform_dir/liberty_suppressions.tcl

# Read the timing views of this corner alone
# With several corners loaded, the fast view would take the slow clock-to-output and hide
# hold misses at the cluster.
foreach flavour $flavours {
    foreach file [cell_libraries $corner $flavour] {
        read_liberty $file
    }
}
foreach file [cell_libraries $corner RVT] {
    if {[regexp {_(INVBUF|SEQ)_} $file]} {
        read_liberty $file
    }
}
foreach macro $macros {
    read_liberty [macro_lib $macro $corner]
}

# Read the level and its wires
if {$early} {
    read_db $::env(VIEW_DB)
    source $platform_dir/setRC.tcl
} else {
    read_db $build_dir/final.odb
    read_spef $build_dir/final.spef
}

# Time the level without port drivers and loads
# A driving cell on the clock port would be counted into every arc of the view, and a port
# load into every output table, which the chip then loads again. The session reads a copy of
# the functional constraints without the lines that set either.
set sdc_file $view_dir/${design}_$corner.sdc
set channel [open constraints/$design.func.sdc]
set constraints [read $channel]
close $channel
set channel [open $sdc_file w]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints ""]
puts -nonewline $channel [regsub -all -line {^\s*set_load\M.*$} $constraints ""]
close $channel
if {$early} {
    read_sdc $sdc_file
    estimate_parasitics -placement
} else {
    set clock_tree_built 1
    read_sdc $sdc_file
}

# Write the mean register clock arrival behind the clock pin
# The cluster delays its own register tree by this much more than the lane's clock pin.
if {!$early} {
    set total 0.0
    set registers [sta::all_registers -clock_pins]
    foreach pin $registers {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set latency_file $view_dir/${design}_$corner.latency
    set channel [open $latency_file w]
    puts $channel [format "%.1f" [expr {$total / [llength $registers]}]]
    close $channel
    puts "Views: wrote $latency_file"
}

# Write the timing view
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "Views: wrote $lib_file"

# Find the register clock arrivals at their derates
# A hardened block's clock pin counts with its own view's clock tree arcs, which the model
# writer leaves out.
set partition_tree {}
foreach partition $partitions {
    set channel [open [macro_lib $partition $corner]]
    set text [read $channel]
    close $channel
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);}
    foreach {match side rise fall} [regexp -all -inline $pattern $text] {
        dict set partition_tree $partition $side rise $rise
        dict set partition_tree $partition $side fall $fall
    }
    if {![dict exists $partition_tree $partition min] || ![dict exists $partition_tree $partition max]} {
        error "views: the view of $partition at $corner lacks a clock tree arc"
    }
}
set clock [lindex [all_clocks] 0]
foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    foreach side {min max} {
        foreach edge {rise fall} {
            set arrival [expr {[get_property $pin arrival_${side}_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
            if {[dict exists $partition_tree $master]} {
                set arrival [expr {$arrival + [dict get $partition_tree $master $side $edge]}]
            }
            if {[info exists tree($side,$edge)]} {
                set arrival [tcl::mathfunc::$side $arrival $tree($side,$edge)]
            }
            set tree($side,$edge) $arrival
        }
    }
}
puts [format "Views: register clock arrivals %.1f to %.1f ps rising" $tree(min,rise) $tree(max,rise)]

# Measure each input's derates
# write_timing_model times the level without its derates, and the chip's set_timing_derate
# leaves setup and hold arcs alone, so each input arc takes the difference between the
# underated and the derated worst slack at its port. The arc plus the underated slack must
# come to the same sum at every port, or the writer has changed.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock [all_clocks] $inputs
set checks {setup_rising max hold_rising min}
foreach timing {derated underated} {
    if {$timing eq "underated"} {
        unset_timing_derate
    }
    foreach port $inputs {
        foreach {check side} $checks {
            foreach edge {rise fall} {
                set slack($timing,[get_full_name $port],$check,$edge) [get_property $port slack_${side}_$edge]
            }
        }
    }
}

# Rewrite the arcs
# Clock tree arcs take the register arrivals at their derates, and each setup or hold value
# its port's derate difference.
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set rewritten {}
set pin ""
set timing_type ""
set edge ""
set sums {}
set largest 0.0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set timing_type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)|^\s*cell_(rise|fall)\(} $line -> first second]} {
        set edge "$first$second"
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
        if {[regexp {^(min|max)_clock_tree_path$} $timing_type -> side]} {
            set line [format "%s%.5f%s" $head $tree($side,$edge) $tail]
        } elseif {$timing_type in {setup_rising hold_rising}} {
            set derated $slack(derated,$pin,$timing_type,$edge)
            set underated $slack(underated,$pin,$timing_type,$edge)
            if {abs($derated) > 1e6 || abs($underated) > 1e6} {
                error "views: $pin has a $timing_type arc but no timed $edge path"
            }
            dict lappend sums $timing_type [expr {$value + $underated}]
            set difference [expr {$underated - $derated}]
            set largest [expr {max($largest, $difference)}]
            set line [format "%s%.5f%s" $head [expr {$value + $difference}] $tail]
        }
    }
    lappend rewritten $line
}
dict for {timing_type values} $sums {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$high - $low > 0.01} {
        error "views: $timing_type arcs plus the underated slack spread from $low to $high ps"
    }
    puts [format "Views: %d %s arcs, arc plus underated slack %.2f ps" [llength $values] $timing_type $low]
}
set channel [open $lib_file w]
puts -nonewline $channel [join $rewritten \n]
close $channel
puts [format "Views: derated the setup and hold arcs by up to %.1f ps" $largest]

# Write the netlist and the abstract in the session of the first corner
if {$corner eq [lindex $corners 0]} {
    if {!$early} {
        write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_$main_suffix] $view_dir/$design.v
        puts "Views: wrote $view_dir/$design.v"
    }

    # Cover every layer that the level uses
    # The cluster then routes over a lane only on M7.
    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Clip the obstructions to the outline
    # The writer bloats them past the outline, which would block the cluster's tracks beside
    # the lane and cover part of its mirrored neighbours.
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set channel [open $lef_file]
    set lines [split [read $channel] \n]
    close $channel
    set inside 0
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*OBS} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set inside 0
        }
        if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
            set x1 [expr {max(0.0, $x1)}]
            set y1 [expr {max(0.0, $y1)}]
            set x2 [expr {min($width, $x2)}]
            set y2 [expr {min($height, $y2)}]
            set line [format "%s%.3f %.3f %.3f %.3f ;" $lead $x1 $y1 $x2 $y2]
        }
        lappend clipped $line
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $clipped \n]
    close $channel
    puts "Views: wrote $lef_file"
}
