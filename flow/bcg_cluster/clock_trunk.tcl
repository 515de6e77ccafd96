# Lane clock branch and register trunk

# Hang the lanes on a branch of their own
# The four lane clock pins sit at the inner corners of the lanes, around the centre of the
# die. One buffer at the clock pin drives a wire up the spine to a buffer among them, and that
# drives one buffer beside each lane pin. A lane pin loads a buffer as much as 40 registers
# do, and one buffer for all four gave 155 ps of slew at SS.
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set pin_y [expr {[$clock_pin yMax] + [ord::microns_to_dbu 2.0]}]
set centre_x 0
set centre_y 0
foreach iterm $partition_clock_pins {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    incr centre_x $x
    incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $partition_clock_pins]}]
set centre_y [expr {$centre_y / [llength $partition_clock_pins]}]

set root_net [odb::dbNet_create $block clknet_lane_spine]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_lane_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation $pin_x $pin_y
$root setPlacementStatus PLACED

set lane_net [odb::dbNet_create $block clknet_lanes]
$lane_net setSigType CLOCK
set centre [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_lane_centre]
[$centre findITerm A] connect $root_net
[$centre findITerm Y] connect $lane_net
$centre setLocation $centre_x $centre_y
$centre setPlacementStatus PLACED
foreach iterm $partition_clock_pins {
    set name [[$iterm getInst] getName]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_$name]
    [$buffer findITerm A] connect $lane_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts [format "Clock tree: lanes on their own branch, from (%.1f, %.1f) to (%.1f, %.1f)" \
    [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Read the lane's mean register clock arrival behind its clock pin, slow and fast
set lane_latency {}
foreach corner $corners {
    set channel [open $::env(LANE_VIEW_DIR)/bcg_lane_$corner.latency]
    lappend lane_latency [string trim [read $channel]]
    close $channel
}
lassign $lane_latency lane_slow lane_fast

# List the clock pins of the cluster's own registers
proc own_register_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}
set own_pins [own_register_clock_pins]
set lane_pins [lmap iterm $partition_clock_pins {get_pins [[$iterm getInst] getName]/clk}]

# Delay the register tree at its root until it meets the lanes' registers
# Every register and clock gate of the cluster shares these buffers, so the derates on them
# cancel between any two of them.
set trunk_loads {}
for {set stage 0} {$stage < $trunk_stage_limit} {incr stage} {
    lassign [mean_arrival $own_pins] own_slow own_fast
    lassign [mean_arrival $lane_pins] pin_slow pin_fast
    set target_slow [expr {$pin_slow + $lane_slow}]
    set target_fast [expr {$pin_fast + $lane_fast}]
    puts [format "Clock tree: registers at %.1f ps slow, %.1f ps fast, lane registers at %.1f and %.1f, %d trunk buffers" \
        $own_slow $own_fast $target_slow $target_fast $stage]
    if {$own_slow >= $target_slow - $trunk_step / 2} break
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 2.0}]] \
        -buffer_name clkbuf_trunk_$stage -net_name clknet_trunk_$stage
    detailed_placement
    estimate_parasitics -placement
}
if {$stage == $trunk_stage_limit} {
    error "Clock tree: the register tree is still early after $stage trunk buffers"
}
