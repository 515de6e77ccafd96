# Cluster power grid

# Supply nets of cells, taps, banks and lanes
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Give the mesh layers a resistance
# The platform leaves M8 and M9 without one, and the grid check stops on that. The values
# are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Collect the lane pins on one layer as intervals across the layer's direction
# Each interval is widened by the spacing that a strap of the given width needs from a pin.
proc lane_pin_intervals {layer_name strap_width {rows {south north}}} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [ord::microns_to_dbu $strap_width]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing $width $width]}]
    set middle [expr {[[$block getDieArea] yMax] / 2}]
    set intervals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::partitions} continue
        set lane_box [$inst getBBox]
        set row [expr {[$lane_box yMin] < $middle ? "south" : "north"}]
        if {$row ni $rows} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] ne $layer_name} continue
            set box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            lappend intervals [list [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
        }
    }
    return $intervals
}

# Find the first strap offset that keeps every strap pair off the given intervals
# Offsets are tried on the layer's track grid, from the grid origin at low up to one pitch.
# The offset is that of the first strap's centre, as pdngen takes it.
proc clear_offset {layer_name low width spacing pitch count intervals} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set track [expr {[$layer getPitch]}]
    set pair [ord::microns_to_dbu [expr {2 * $width + $spacing}]]
    set half_strap [ord::microns_to_dbu [expr {$width / 2}]]
    set pitch [ord::microns_to_dbu $pitch]
    set low [ord::microns_to_dbu $low]
    for {set offset $half_strap} {$offset < $pitch + $half_strap} {incr offset $track} {
        set clear 1
        for {set strap 0} {$strap < $count && $clear} {incr strap} {
            set start [expr {$low + $offset - $half_strap + $strap * $pitch}]
            foreach interval $intervals {
                if {$start < [lindex $interval 1] && $start + $pair > [lindex $interval 0]} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return [ord::dbu_to_microns $offset]
        }
    }
    error "Power grid: no $layer_name strap offset clears the lane pins"
}

# Core area
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set middle [expr {$core_y + $core_height / 2}]

# Cell rails
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid cluster -layer M2 -width $rail_width -followpins

# M5 columns clear of the lanes' channel pins and of the west edge
# The vias under a column at the west edge land on M4 beside the sideband and scan pins.
set count [expr {int(ceil($core_width / $strap_pitch))}]
set west_band [list 0 [ord::microns_to_dbu $west_strap_keepout]]
set offset [clear_offset M5 $core_x $m5_strap_width $m5_strap_spacing $strap_pitch $count \
    [concat [lane_pin_intervals M5 $m5_strap_width] [list $west_band]]]
add_pdn_stripe -grid cluster -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $offset
puts [format "Power grid: M5 straps from offset %.3f" $offset]

# M6 rows clear of the lanes' spine pins
# The south half follows the south lanes and the north half their mirror images, which put
# ground below power.
set count [expr {int(floor(($middle - $core_y) / $strap_pitch))}]
set offset [clear_offset M6 $core_y $m6_strap_width $m6_strap_spacing $strap_pitch $count \
    [lane_pin_intervals M6 $m6_strap_width south]]
add_pdn_stripe -grid cluster -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset $offset -number_of_straps $count
puts [format "Power grid: %d M6 straps in the south half from offset %.3f" $count $offset]
set north_start [expr {$core_y + $count * $strap_pitch}]
set count [expr {int(ceil(($core_y + $core_height - $north_start) / $strap_pitch))}]
set offset [clear_offset M6 $north_start $m6_strap_width $m6_strap_spacing $strap_pitch $count \
    [lane_pin_intervals M6 $m6_strap_width north]]
set offset [expr {$offset + $north_start - $core_y}]
add_pdn_stripe -grid cluster -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset $offset -number_of_straps $count -starts_with GROUND
puts [format "Power grid: %d M6 straps in the north half from offset %.3f" $count $offset]

# M7 columns and the M8 and M9 mesh
add_pdn_stripe -grid cluster -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid cluster -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid cluster -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]

# Vias
# V6 cuts keep 80 nm pitch and V8 cuts 114 nm, or the rule deck's cut spacing fails.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.080
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Lanes join at their M6 supply pins, under the M7 columns
define_pdn_grid -name lanes -macro -cells $partitions -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.080

# Banks join at their M4 supply rows, under the M5 columns
define_pdn_grid -name banks -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
