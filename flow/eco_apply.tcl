# Routed hold repair (ECO), second step: move the chosen cells
#
# Reads the routed database as the detailed route wrote it, with the router's patches, and
# moves each cell that eco.tcl listed to its slower flavour. Every listed cell must exist,
# still be of the flavour that the list names, and have a twin of the same size; otherwise
# the step stops.

source flow/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(OUT_DIR)

read_db $build_dir/9_detail_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $build_dir/10_eco_cells.txt]
set moved 0
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # Split on spaces, since a cell's name in the database keeps its escapes
    lassign [split $line " "] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO apply: no cell $name"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $from} {
        error "ECO apply: $name is a [$master getName], not a $from"
    }
    set twin [$db findMaster $to]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "ECO apply: $to cannot stand in for $from at $name"
    }
    if {![$inst swapMaster $twin]} {
        error "ECO apply: $name could not become a $to"
    }
    incr moved
}
close $channel
puts "ECO apply: $moved cells moved to a slower flavour"

write_db $build_dir/10_eco.odb
