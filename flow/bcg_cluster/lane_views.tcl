# Lane views for the cluster

source flow/platform.tcl
source flow/bcg_lane/settings.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
source $platform_dir/liberty_suppressions.tcl

# Read the timing views of one corner only
# With both corners loaded, the fast view would take the slow clock-to-output and hide hold
# misses at the cluster.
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
    read_liberty [macro_lib $macro]
}

# Read the lane as it stands
read_db $::env(LANE_DB)
source $platform_dir/setRC.tcl

# Time the lane without port drivers
# A driving cell on the clock port would be counted into every arc of the view, so the
# constraints are read with no_input_drive set.
set no_input_drive 1
read_sdc constraints/bcg_lane.func.sdc
estimate_parasitics -placement

# Write the timing view
set lib_file $view_dir/bcg_lane_$corner.lib
write_timing_model -library_name bcg_lane_$corner -cell_name bcg_lane $lib_file
puts "Lane views: wrote $lib_file from $::env(LANE_DB)"

# Write the abstract once, in the session of the flow's first corner
# Every layer that the lane uses is covered whole, so the cluster routes over it only on M7.
if {$corner eq [lindex $corners 0]} {
    set lef_file $view_dir/bcg_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Clip the obstructions to the lane outline
    # The writer bloats them past the outline, which would block the cluster's tracks next
    # to the lane and cover the mirrored copies' neighbours.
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
    puts "Lane views: wrote $lef_file"
}
