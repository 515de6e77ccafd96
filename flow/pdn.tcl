# Power grid

source flow/load.tcl
read_db $build_dir/2_floorplan.odb
prepare_design
set block [ord::get_db_block]

# Build the grid
source flow/$design/pdn.tcl
pdngen

# Check every supply pin reaches the grid
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "Power grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open
        }
    }
}
if {$open} {
    error "Power grid: $open supply pins are not connected"
}
puts "Power grid: every supply pin is connected"

write_db $build_dir/3_pdn.odb
