# Lane SRAM placement

# Find the vector SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [tcl::mathop::+ {*}$sram_columns]} {
    error "Floorplan: found [llength $srams] vector SRAMs for [tcl::mathop::+ {*}$sram_columns] places"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# Stack each column upright from the south core edge
# Column pitch is kept on a 0.432 um grid, which is whole sites and whole M1, M4 and M5
# tracks. The stack starts on the first M4 track origin above the core edge (18 nm up) and
# the SRAM height and the gap between SRAMs are whole M4 tracks, so every SRAM pin lands on
# a track.
set grid 0.432
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set stack_y [expr {ceil($core_y / 0.048 - 1e-6) * 0.048}]
set column_pitch [expr {ceil(($sram_width + $sram_access_gap) / $grid) * $grid}]
set index 0
set column 0
foreach count $sram_columns {
    set x [expr {$core_x + $column * $column_pitch}]
    for {set row 0} {$row < $count} {incr row} {
        set name [lindex $srams $index]
        set y [expr {$stack_y + $row * ($sram_height + $sram_stack_gap)}]
        place_macro -macro_name $name -location [list $x $y] -orientation $sram_orientation
        [$block findInst $name] setPlacementStatus FIRM
        incr index
    }

    # Keep logic out of the pin-access gap in front of the column
    # The blockage is soft, so repair can still put buffers on the SRAM pins there, where the
    # nearest free row can be 40 um away. A hard one would also cover the row-end caps that
    # tapcell puts against the inner column.
    set top [expr {$stack_y + $count * ($sram_height + $sram_stack_gap)}]
    create_blockage -soft -region [list [expr {$x + $sram_width}] $core_y [expr {$x + $column_pitch}] $top]
    puts [format "Floorplan: SRAM column %d at x %.3f, %d high, gap to %.3f" \
        $column $x $count [expr {$x + $column_pitch}]]
    incr column
}
