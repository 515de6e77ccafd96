# Supply rails under macro edges
# A macro whose edge lands on a row boundary sits on half of the M2 follow-pin rail there,
# which sign-off counts as a short to the macro's obstruction (two gather banks by 9 nm in
# release 1.2). The M2 rail is taken back from every macro by a spacing, and its vias with it.
# The M1 rail and the cells' own rails below it keep the row fed, and the M2 rail stays on
# the rest of the row.

set rail_cut_gap [ord::microns_to_dbu 0.072]
set rail_cut_shortest [ord::microns_to_dbu 0.270]
set rail_cuts 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set low [expr {[$macro xMin] - $rail_cut_gap}]
    set high [expr {[$macro xMax] + $rail_cut_gap}]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax] ||
                    [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                    odb::dbSBox_destroy $box
                    incr rail_cuts
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] ne "M2"} continue
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                if {$low - $x1 >= $rail_cut_shortest} {
                    odb::dbSBox_create $swire $layer $x1 $y1 $low $y2 $shape
                }
                if {$x2 - $high >= $rail_cut_shortest} {
                    odb::dbSBox_create $swire $layer $high $y1 $x2 $y2 $shape
                }
                incr rail_cuts
                puts [format "Rail cut: %s M2 rail at y %.3f taken back from %s" [$net getName] \
                    [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]] [$inst getName]]
            }
        }
    }
}
puts "Rail cut: $rail_cuts M2 rail shapes and vias taken back from macros"
