# Floorplan shapes for the layout pictures

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set shapes_dir $::env(SHAPES_DIR)
file mkdir $shapes_dir

# Open a database of its own
# The session's read_db takes one design, so each level is read into a separate database.
proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set ::units [expr {double([$block getDbUnitsPerMicron])}]
    return $block
}

# Write one box in microns
proc write_box {handle category box {label ""}} {
    puts $handle [string trimright [format "%s %.3f %.3f %.3f %.3f %s" $category \
        [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
        [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}] $label]]
}

# Write signal pin shapes
proc write_pins {handle block} {
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                write_box $handle pin $box
            }
        }
    }
    return $count
}

# Write logic cells, the crossbar's apart
# Fillers and taps carry no function, so they stay out of the picture.
proc write_cells {handle block} {
    set counts [dict create cell 0 crossbar 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set category [expr {[string match u_crossbar/* [$inst getName]] ? "crossbar" : "cell"}]
        write_box $handle $category [$inst getBBox]
        dict incr counts $category
    }
    return $counts
}

# Write the lane
set lane_block [open_block $build_dir/bcg_lane/final.odb]
set lane_file $shapes_dir/lane_shapes.txt
set handle [open $lane_file w]
set srams 0
foreach inst [$lane_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        write_box $handle sram [$inst getBBox]
        incr srams
    }
}
foreach blockage [$lane_block getBlockages] {
    write_box $handle keepout [$blockage getBBox]
}
set counts [write_cells $handle $lane_block]
set pins [write_pins $handle $lane_block]
close $handle
puts "Shapes: lane has $srams SRAMs, [llength [$lane_block getBlockages]] keep-outs, [dict get $counts cell] cells and $pins pins in $lane_file"

# Write the cluster's lanes and banks
set cluster_block [open_block $build_dir/bcg_cluster/final.odb]
set cluster_file $shapes_dir/cluster_shapes.txt
set handle [open $cluster_file w]
write_box $handle die [$cluster_block getDieArea]
set banks 0
foreach inst [$cluster_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "bcg_lane"} {
        write_box $handle lane [$inst getBBox] "[$inst getName] [$inst getOrient]"
    } else {
        write_box $handle bank [$inst getBBox]
        incr banks
    }
}

# Sort the cluster's blockages
# The channel blockages run along the gap between the lane rows, and the access gaps in front
# of the banks run across it.
foreach blockage [$cluster_block getBlockages] {
    set box [$blockage getBBox]
    set category [expr {[$box getDX] > [$box getDY] ? "channel" : "keepout"}]
    write_box $handle $category $box
}
set counts [write_cells $handle $cluster_block]
set pins [write_pins $handle $cluster_block]
close $handle
puts "Shapes: cluster has $banks banks, [dict get $counts crossbar] crossbar cells, [dict get $counts cell] other cells and $pins pins in $cluster_file"
