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

# Time the level without port drivers
# A driving cell on the clock port would be counted into every arc of the view, so the
# session reads a copy of the functional constraints without the lines that set one.
set sdc_file $view_dir/${design}_$corner.sdc
set channel [open constraints/$design.func.sdc]
set constraints [read $channel]
close $channel
set channel [open $sdc_file w]
puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints ""]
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
